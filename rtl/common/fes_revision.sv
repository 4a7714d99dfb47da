// ============================================================================
// fes_revision.sv : metal revision field of one level
// ============================================================================

// Each bit of the 4-bit field is driven by a kit tie cell that the RTL
// instantiates and keeps, so that synthesis cannot fold the bit into the read
// multiplexer. Beside each bit's tie stands a tie of the other value with its
// output open. A metal-only fix changes a bit by moving the bit's net from
// one tie to the other, which takes metal and vias alone. The field reads 0
// in release 1.3, and each metal-only fix of a level adds one to it
// (Manaslu-FES Specification, section 11.10). The flow places each pair beside
// the level's register read logic, fixes it and holds it dont_touch, with the
// bit's net, from the connection of the supplies to the final database.
module fes_revision (
  output logic [3:0] revision
);

  for (genvar b = 0; b < 4; b++) begin : g_bit
    (* keep *) TIELOx1_ASAP7_75t_R u_tie (
      .L (revision[b])
    );

    (* keep *) TIEHIx1_ASAP7_75t_R u_opposite (
      .H ()
    );
  end

endmodule
