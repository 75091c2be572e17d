// ==============================================================
// slice_delay_line.v   Lockstep delay line and split-mode skid
// ==============================================================

module slice_delay_line (
  input  wire         clk,
  input  wire         test_mode,
  input  wire [255:0] lead_payload,
  input  wire [255:0] skid_payload,
  input  wire [7:0]   source,
  input  wire [11:0]  load,
  input  wire [1:0]   head_req,
  input  wire [1:0]   head_wdat,
  input  wire [1:0]   head_srsp,
  output wire [255:0] last_payload,
  output wire [255:0] head_payload
);

  // Source codes per stage: 0 previous stage, 1 lead port, 2 skid port
  wire [95:0]  stage_req  [0:3];
  wire [143:0] stage_wdat [0:3];
  wire [15:0]  stage_srsp [0:3];

  genvar stage;
  generate
    for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
      wire [1:0]   select = source[2*stage+1:2*stage];
      wire [255:0] previous;
      wire [255:0] next_payload;
      wire [2:0]   gated_clk;
      reg  [95:0]  req_q;
      reg  [143:0] wdat_q;
      reg  [15:0]  srsp_q;

      if (stage == 0) begin : g_first
        assign previous = lead_payload;
      end else begin : g_rest
        assign previous = {stage_srsp[stage-1], stage_wdat[stage-1], stage_req[stage-1]};
      end

      assign next_payload = (select == 2'd2) ? skid_payload :
                            (select == 2'd1) ? lead_payload :
                                               previous;

      // Channel gates
      clock_gate u_gate_req (
        .clk       (clk),
        .enable    (load[3*stage]),
        .test_mode (test_mode),
        .gated_clk (gated_clk[0])
      );

      clock_gate u_gate_wdat (
        .clk       (clk),
        .enable    (load[3*stage+1]),
        .test_mode (test_mode),
        .gated_clk (gated_clk[1])
      );

      clock_gate u_gate_srsp (
        .clk       (clk),
        .enable    (load[3*stage+2]),
        .test_mode (test_mode),
        .gated_clk (gated_clk[2])
      );

      always @(posedge gated_clk[0]) begin
        req_q <= next_payload[95:0];
      end

      always @(posedge gated_clk[1]) begin
        wdat_q <= next_payload[239:96];
      end

      always @(posedge gated_clk[2]) begin
        srsp_q <= next_payload[255:240];
      end

      assign stage_req[stage]  = req_q;
      assign stage_wdat[stage] = wdat_q;
      assign stage_srsp[stage] = srsp_q;
    end
  endgenerate

  assign last_payload = {stage_srsp[3], stage_wdat[3], stage_req[3]};

  // Skid heads, one read pointer per channel
  assign head_payload = {stage_srsp[head_srsp], stage_wdat[head_wdat], stage_req[head_req]};

endmodule
