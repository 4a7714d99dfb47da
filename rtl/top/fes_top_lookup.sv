// ============================================================================
// fes_top_lookup.sv : calendar lookup for the eight group positions
// ============================================================================

module fes_top_lookup
  import fes_pkg::*;
#(
  parameter logic [2*PHY_SLOTS-1:0] SLOT_USED = '1,
  parameter int                     ENTRY_W   = CLIENT_W + 1
) (
  input  logic                           clk,
  input  logic                           word_valid,
  input  logic [1:0]                     word_data,
  input  logic [PHY_SLOTS-1:0]           word_slot0,
  input  logic [PHY_SLOTS-1:0]           word_slot1,
  input  logic                           word_calendar,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   calendar_a,
  input  logic [NUM_SLOTS*ENTRY_W-1:0]   calendar_b,
  output logic [NUM_LANES-1:0]           select_used,
  output logic [NUM_LANES*CLIENT_W-1:0]  select_client
);

  // --------------------------------------------------------------------------
  // Pick masks, one copy per PHY
  // --------------------------------------------------------------------------
  // Each copy drives only the 20 slots of its own PHY. The calendar choice
  // and the hole are folded into the masks, so the select fans out no further.
  // The copies carry keep, because synthesis would merge them otherwise.
  wire  [2*PHY_SLOTS-1:0] pick_a [NUM_PHYS];
  wire  [2*PHY_SLOTS-1:0] pick_b [NUM_PHYS];
  logic [2*PHY_SLOTS-1:0] slots;
  logic [1:0]             use_a;
  logic [1:0]             use_b;

  assign slots = {word_slot1, word_slot0};
  assign use_a = word_data & {2{word_valid && !word_calendar}};
  assign use_b = word_data & {2{word_valid && word_calendar}};

  for (genvar phy = 0; phy < NUM_PHYS; phy++) begin : g_copy
    for (genvar index = 0; index < 2*PHY_SLOTS; index++) begin : g_slot
      if (SLOT_USED[index]) begin : g_pick
        logic bit_a;
        logic bit_b;

        (* keep *)
        always_ff @(posedge clk) begin
          bit_a <= slots[index] && use_a[index / PHY_SLOTS];
          bit_b <= slots[index] && use_b[index / PHY_SLOTS];
        end

        assign pick_a[phy][index] = bit_a;
        assign pick_b[phy][index] = bit_b;
      end else begin : g_none
        assign pick_a[phy][index] = 1'b0;
        assign pick_b[phy][index] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AND-OR select per position q = 4h + k
  // --------------------------------------------------------------------------
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar phy = 0; phy < NUM_PHYS; phy++) begin : g_phy
      localparam int POSITION = NUM_PHYS * half + phy;

      logic [ENTRY_W-1:0] entry;

      always_comb begin
        entry = '0;
        for (int slot = 0; slot < PHY_SLOTS; slot++) begin
          entry = entry
                | (calendar_a[(NUM_PHYS*slot+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{pick_a[phy][PHY_SLOTS*half+slot]}})
                | (calendar_b[(NUM_PHYS*slot+phy)*ENTRY_W +: ENTRY_W] & {ENTRY_W{pick_b[phy][PHY_SLOTS*half+slot]}});
        end
      end

      always_ff @(posedge clk) begin
        select_used[POSITION]                         <= entry[CLIENT_W];
        select_client[POSITION*CLIENT_W +: CLIENT_W] <= entry[CLIENT_W-1:0];
      end
    end
  end

endmodule
