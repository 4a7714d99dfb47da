// ============================================================================
// fes_map_regs.sv : mapper register slave and client enables
// ============================================================================

module fes_map_regs import fes_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [REG_ADDR_W-1:0]         reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic                          reg_err,
  output logic [31:0]                   reg_rdata,
  output logic [NUM_CLIENTS-1:0]        client_enable,
  output logic [4*NUM_CLIENTS-1:0]      snapshot_take,
  output logic [2*NUM_CLIENTS-1:0]      alarm_clear,
  input  logic [4*32*NUM_CLIENTS-1:0]   count_low,
  input  logic [4*8*NUM_CLIENTS-1:0]     snapshot_high,
  input  logic [2*NUM_CLIENTS-1:0]      alarm
);

  localparam int OFFSETS     = 10;

  // MAP_REVISION sits at the last word of the space, above the contexts of
  // 24 clients, so that no value of NUM_CLIENTS moves it or refuses it
  localparam logic [REG_ADDR_W-1:0] REVISION_WORD = '1;
  localparam int READ_GROUP  = 4;
  localparam int READ_GROUPS = (NUM_CLIENTS + READ_GROUP - 1) / READ_GROUP;

  // --------------------------------------------------------------------------
  // Request port registers
  // --------------------------------------------------------------------------
  logic                  request_q;
  logic                  write_q;
  logic [REG_ADDR_W-1:0] address_q;
  logic [1:0]            wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      write_q   <= 1'b0;
      address_q <= '0;
      wdata_q   <= '0;
    end else begin
      request_q <= reg_req;
      write_q   <= reg_write;
      address_q <= reg_addr;
      wdata_q   <= reg_wdata[1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [NUM_CLIENTS-1:0] client_hit;
  logic [OFFSETS-1:0]     offset_hit;
  logic                   revision_hit;
  logic                   known;
  logic                   refused;
  logic                   read;
  logic                   ctrl_write;
  logic                   alarm_write;

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_hit[c] = address_q[REG_ADDR_W-1:4] == (REG_ADDR_W-4)'(c);
    end
    for (int o = 0; o < OFFSETS; o++) begin
      offset_hit[o] = address_q[3:0] == 4'(o);
    end
    revision_hit = address_q == REVISION_WORD;
    known        = ((|client_hit) & (|offset_hit)) | revision_hit;
    refused      = ~known | (write_q & (revision_hit | (~offset_hit[0] & ~offset_hit[1])));
    read        = request_q & ~write_q;
    ctrl_write  = request_q & write_q & known & offset_hit[0];
    alarm_write = request_q & write_q & known & offset_hit[1];
  end

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      for (int n = 0; n < 4; n++) begin
        snapshot_take[c*4 + n] = read & client_hit[c] & offset_hit[2 + 2*n];
      end
      alarm_clear[c*2 +: 2] = {2{alarm_write & client_hit[c]}} & wdata_q;
    end
  end

  // --------------------------------------------------------------------------
  // Client enables
  // --------------------------------------------------------------------------
  logic config_clk;

  fes_clkgate u_config_gate (
    .clk         (clk),
    .enable      (ctrl_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      client_enable <= '0;
    end else begin
      for (int c = 0; c < NUM_CLIENTS; c++) begin
        if (client_hit[c]) begin
          client_enable[c] <= wdata_q[0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux, first stage per group of clients
  // --------------------------------------------------------------------------
  logic [31:0] client_word [NUM_CLIENTS];
  logic [31:0] group_next  [READ_GROUPS];
  logic [31:0] group_word  [READ_GROUPS];
  logic        answer_a;
  logic        refused_a;
  logic [3:0]  map_revision;
  logic [3:0]  revision_word;

  fes_revision u_revision (
    .revision (map_revision)
  );

  always_comb begin
    for (int c = 0; c < NUM_CLIENTS; c++) begin
      client_word[c] = {31'b0, client_enable[c] & offset_hit[0]}
                     | {30'b0, alarm[c*2 +: 2] & {2{offset_hit[1]}}};
      for (int n = 0; n < 4; n++) begin
        client_word[c] = client_word[c]
                       | (count_low[(c*4 + n)*32 +: 32] & {32{offset_hit[2 + 2*n]}})
                       | {24'b0, snapshot_high[(c*4 + n)*8 +: 8] & {8{offset_hit[3 + 2*n]}}};
      end
    end
    for (int g = 0; g < READ_GROUPS; g++) begin
      group_next[g] = '0;
      for (int c = g*READ_GROUP; c < (g + 1)*READ_GROUP; c++) begin
        if (c < NUM_CLIENTS) begin
          group_next[g] = group_next[g] | (client_word[c] & {32{read & client_hit[c]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_a      <= 1'b0;
      refused_a     <= 1'b0;
      revision_word <= '0;
      for (int g = 0; g < READ_GROUPS; g++) begin
        group_word[g] <= '0;
      end
    end else begin
      answer_a      <= request_q;
      refused_a     <= request_q & refused;
      revision_word <= map_revision & {4{read & revision_hit}};
      for (int g = 0; g < READ_GROUPS; g++) begin
        group_word[g] <= group_next[g];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux, second stage and answer
  // --------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = {28'b0, revision_word};
    for (int g = 0; g < READ_GROUPS; g++) begin
      read_word = read_word | group_word[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= answer_a;
      reg_err   <= refused_a;
      reg_rdata <= read_word;
    end
  end

endmodule
