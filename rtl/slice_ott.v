// ==============================================================
// slice_ott.v   Outstanding transaction tracker of the pair
// ==============================================================

module slice_ott #(
  parameter ENTRIES = 48
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       allocate,
  input  wire       allocate_owner,
  input  wire [5:0] allocate_txn,
  output wire [5:0] allocate_index,
  input  wire       release_entry,
  input  wire [5:0] release_index,
  input  wire [5:0] lookup_index,
  output wire       lookup_live,
  output wire       lookup_owner,
  output wire [5:0] lookup_txn,
  output wire       any_live
);

  reg [ENTRIES-1:0] live;
  reg [ENTRIES-1:0] owner;
  reg [5:0]         txn [0:ENTRIES-1];

  // Lowest free entry, in groups of eight
  wire [63:0] busy = {{(64-ENTRIES){1'b1}}, live};
  wire [6:0]  group_free;
  wire [2:0]  group_first [0:7];

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_group
      wire [7:0] free_bits = ~busy[8*group+7:8*group];

      if (group < 7) begin : g_flag
        assign group_free[group] = |free_bits;
      end

      assign group_first[group] = free_bits[0] ? 3'd0 :
                                  free_bits[1] ? 3'd1 :
                                  free_bits[2] ? 3'd2 :
                                  free_bits[3] ? 3'd3 :
                                  free_bits[4] ? 3'd4 :
                                  free_bits[5] ? 3'd5 :
                                  free_bits[6] ? 3'd6 :
                                                 3'd7;
    end
  endgenerate

  wire [2:0] first_group = group_free[0] ? 3'd0 :
                           group_free[1] ? 3'd1 :
                           group_free[2] ? 3'd2 :
                           group_free[3] ? 3'd3 :
                           group_free[4] ? 3'd4 :
                           group_free[5] ? 3'd5 :
                           group_free[6] ? 3'd6 :
                                           3'd7;

  assign allocate_index = {first_group, group_first[first_group]};

  // Entry state
  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
      localparam [5:0] INDEX = entry;

      wire taken = allocate && (allocate_index == INDEX);
      wire freed = release_entry && (release_index == INDEX);

      always @(posedge clk) begin
        if (!rst_n) begin
          live[entry] <= 1'b0;
        end else if (taken) begin
          live[entry] <= 1'b1;
        end else if (freed) begin
          live[entry] <= 1'b0;
        end
      end

      always @(posedge clk) begin
        if (taken) begin
          owner[entry] <= allocate_owner;
          txn[entry]   <= allocate_txn;
        end
      end
    end
  endgenerate

  // Response check, with indexes past the last entry reading as free
  wire [63:0] live_padded  = {{(64-ENTRIES){1'b0}}, live};
  wire [63:0] owner_padded = {{(64-ENTRIES){1'b0}}, owner};
  wire [5:0]  txn_padded [0:63];

  genvar spare;
  generate
    for (spare = 0; spare < 64; spare = spare + 1) begin : g_padded
      if (spare < ENTRIES) begin : g_used
        assign txn_padded[spare] = txn[spare];
      end else begin : g_unused
        assign txn_padded[spare] = 6'd0;
      end
    end
  endgenerate

  assign lookup_live  = live_padded[lookup_index];
  assign lookup_owner = owner_padded[lookup_index];
  assign lookup_txn   = txn_padded[lookup_index];
  assign any_live     = |live;

endmodule
