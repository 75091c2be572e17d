// ==============================================================
// slice_credit.v   Credit count of one core input channel
// ==============================================================

module slice_credit (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       clear,
  input  wire       hold,
  input  wire       accept,
  input  wire       grant,
  output wire       available,
  output wire [2:0] owed,
  output reg        pulse
);

  reg [2:0] usable;
  reg [2:0] owed_count;
  reg       pulse_delayed;

  // A returned credit is usable for a flit sampled two edges after the
  // pulse leaves, because the core only sees the pulse at the next edge.
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      usable        <= 3'd4;
      owed_count    <= 3'd0;
      pulse         <= 1'b0;
      pulse_delayed <= 1'b0;
    end else begin
      pulse         <= grant;
      pulse_delayed <= pulse;
      if (!hold) begin
        usable     <= usable - {2'b00, accept} + {2'b00, pulse_delayed};
        owed_count <= owed_count + {2'b00, accept} - {2'b00, grant};
      end
    end
  end

  assign available = (usable != 3'd0);
  assign owed      = owed_count;

endmodule
