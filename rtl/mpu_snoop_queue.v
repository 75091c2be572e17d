// ==============================================================
// mpu_snoop_queue.v   Eight-entry queue of held snoops
// ==============================================================

module mpu_snoop_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        push,
  input  wire [65:0] push_data,
  input  wire        pop,
  output wire        empty,
  output wire [65:0] head
);

  reg  [2:0]   write_ptr;
  reg  [2:0]   read_ptr;
  reg  [3:0]   count;
  wire [527:0] entries;

  // One gated register per entry
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      mpu_gated_register #(
        .WIDTH (66)
      ) u_entry (
        .clk       (clk),
        .test_mode (test_mode),
        .load      (push && (write_ptr == e)),
        .d         (push_data),
        .q         (entries[66*e +: 66])
      );
    end
  endgenerate

  assign head  = entries[66*read_ptr +: 66];
  assign empty = (count == 4'd0);

  // Pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr  <= 3'd0;
      count     <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
