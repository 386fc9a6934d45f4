// Pending response map

module vcu_pending_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  // snoop response read and clear, entry as one-hot group (bits 7:4) and member (bits 3:0)
  input  logic             rsp_valid,
  input  logic [15:0]      rsp_group,
  input  logic [15:0]      rsp_member,
  input  logic [7:0]       rsp_bit,
  input  logic [15:0]      rsp_clear_group,
  input  logic [15:0]      rsp_clear_member,
  output logic             rsp_live,

  // walk read and clear, one port per tracker lane, record as one-hot group and member
  input  logic [1:0]       walk_valid,
  input  logic [1:0][7:0]  walk_group,
  input  logic [1:0][15:0] walk_member,
  input  logic [1:0][7:0]  walk_clear_group,
  input  logic [1:0][15:0] walk_clear_member,
  input  logic [7:0]       walk_clear,
  output logic [1:0][7:0]  walk_live,

  // allocation write
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_entry,
  input  logic [7:0]       alloc_bits,

  output logic             any_live
);

  logic [255:0][7:0] live;
  logic [15:0][7:0]  rsp_rows;
  logic [7:0]        rsp_row;
  logic [1:0][7:0][7:0] walk_rows;

  // Read the response's row by member, then by group
  // The selects arrive one-hot from registers, so each level is a flat AND-OR.
  always_comb begin
    rsp_rows = '0;
    for (int group = 0; group < 16; group++) begin
      for (int member = 0; member < 16; member++) begin
        rsp_rows[group] |= live[16 * group + member] & {8{rsp_member[member]}};
      end
    end
    rsp_row = '0;
    for (int group = 0; group < 16; group++) begin
      rsp_row |= rsp_rows[group] & {8{rsp_group[group]}};
    end
  end

  assign rsp_live = (rsp_row & rsp_bit) != 8'd0;

  // Read each walk's row the same way within its lane's half
  always_comb begin
    walk_rows = '0;
    walk_live = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int group = 0; group < 8; group++) begin
        for (int member = 0; member < 16; member++) begin
          walk_rows[lane][group] |= live[128 * lane + 16 * group + member] & {8{walk_member[lane][member]}};
        end
        walk_live[lane] |= walk_rows[lane][group] & {8{walk_group[lane][group]}};
      end
    end
  end

  // Update entries
  // The response and the walk clear at the same edge; the walk leaves out the response's
  // bit itself, so clearing both masks here gives the same state.
  for (genvar e = 0; e < 256; e++) begin : g_entry
    logic       rsp_hit;
    logic       walk_hit;
    logic [7:0] cleared;

    assign rsp_hit  = rsp_valid && rsp_clear_group[e / 16] && rsp_clear_member[e % 16];
    assign walk_hit = walk_valid[e / 128] && walk_clear_group[e / 128][(e % 128) / 16]
                   && walk_clear_member[e / 128][e % 16];
    assign cleared  = live[e] & ~(rsp_hit ? rsp_bit : 8'd0) & ~(walk_hit ? walk_clear : 8'd0);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        live[e] <= 8'd0;
      end else if (alloc_valid && alloc_entry == 8'(e)) begin
        live[e] <= alloc_bits;
      end else begin
        live[e] <= cleared;
      end
    end
  end

  // Report any live bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_live <= 1'b0;
    end else begin
      any_live <= (live != '0);
    end
  end

endmodule
