// ==============================================================
// top_ahb_regs.v   AHB-Lite slave and control register file
// ==============================================================

module top_ahb_regs (
  input  wire         fclk,
  input  wire         frst_sync_n,

  // AHB-Lite slave
  input  wire         ahb_hsel,
  input  wire [7:0]   ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output reg          ahb_hresp,

  // PAIR_MODE registers, three bits a pair
  output reg  [11:0]  pair_mode,
  output wire [3:0]   mode_write,

  // Write strobes
  output wire [3:0]   restart_write,
  output wire [3:0]   resume_write,
  output wire [3:0]   fault_clear,

  // Read sources, as they stand after this edge
  input  wire [3:0]   pair_busy,
  input  wire [27:0]  pair_status_next,
  input  wire [11:0]  fault_status_next,
  input  wire [3:0]   drain_flag_next
);

  localparam [5:0] WORD_PAIR_CTRL    = 6'h04;
  localparam [5:0] WORD_PAIR_STATUS  = 6'h05;
  localparam [5:0] WORD_FAULT_STATUS = 6'h06;
  localparam [5:0] WORD_FAULT_CLEAR  = 6'h07;
  localparam [5:0] WORD_DRAIN_FLAG   = 6'h08;

  // Data phase
  reg  [3:0]  write_mode_phase;
  reg         write_control;
  reg         write_clear;
  reg         error_first;
  reg  [28:0] read_live;

  wire        take;
  wire [5:0]  word;
  wire        word_aligned;
  wire [3:0]  mode_address;
  wire        mode_refused;
  wire        refused;
  wire        accept_write;
  wire [11:0] pair_mode_next;
  wire [28:0] read_data;

  // ============================================================
  // Address phase
  // ============================================================

  assign take         = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word         = ahb_haddr[7:2];
  assign word_aligned = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  assign mode_address[0] = (word == 6'h00);
  assign mode_address[1] = (word == 6'h01);
  assign mode_address[2] = (word == 6'h02);
  assign mode_address[3] = (word == 6'h03);

  // A PAIR_MODE write in its data phase already counts as a switch, so a
  // second write to the same pair right behind it is refused as well
  assign mode_refused = ahb_hwrite & (|(mode_address & (pair_busy | write_mode_phase)));
  assign refused      = ~word_aligned | mode_refused;
  assign accept_write = take & ~refused & ahb_hwrite;

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      write_mode_phase <= 4'b0000;
      write_control    <= 1'b0;
      write_clear      <= 1'b0;
      error_first      <= 1'b0;
      ahb_hresp        <= 1'b0;
    end else begin
      write_mode_phase <= mode_address & {4{accept_write}};
      write_control    <= accept_write & (word == WORD_PAIR_CTRL);
      write_clear      <= accept_write & (word == WORD_FAULT_CLEAR);
      error_first      <= take & refused;
      ahb_hresp        <= (take & refused) | error_first;
    end
  end

  // ============================================================
  // Writes
  // ============================================================

  assign pair_mode_next[2:0]  = write_mode_phase[0] ? ahb_hwdata[2:0] : pair_mode[2:0];
  assign pair_mode_next[5:3]  = write_mode_phase[1] ? ahb_hwdata[2:0] : pair_mode[5:3];
  assign pair_mode_next[8:6]  = write_mode_phase[2] ? ahb_hwdata[2:0] : pair_mode[8:6];
  assign pair_mode_next[11:9] = write_mode_phase[3] ? ahb_hwdata[2:0] : pair_mode[11:9];

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      pair_mode <= 12'h000;
    end else begin
      pair_mode <= pair_mode_next;
    end
  end

  assign mode_write    = write_mode_phase;
  assign restart_write = ahb_hwdata[3:0] & {4{write_control}};
  assign resume_write  = ahb_hwdata[7:4] & {4{write_control}};
  assign fault_clear   = ahb_hwdata[3:0] & {4{write_clear}};

  // ============================================================
  // Read data and response
  // ============================================================

  // Read data is registered at the end of the address phase from the
  // values that the registers take on that edge, so that ahb_hrdata leaves
  // a flop and a read right behind a write still sees the write. Read data
  // is not needed under ERROR, so the size check stays off this path. Bits
  // 15, 23 and 31 read 0 in every register and have no flop.
  assign read_data = ({26'd0, pair_mode_next[2:0]}  & {29{mode_address[0]}})
                   | ({26'd0, pair_mode_next[5:3]}  & {29{mode_address[1]}})
                   | ({26'd0, pair_mode_next[8:6]}  & {29{mode_address[2]}})
                   | ({26'd0, pair_mode_next[11:9]} & {29{mode_address[3]}})
                   | ({pair_status_next[27:7], 1'b0, pair_status_next[6:0]} & {29{word == WORD_PAIR_STATUS}})
                   | ({17'd0, fault_status_next}    & {29{word == WORD_FAULT_STATUS}})
                   | ({25'd0, drain_flag_next}      & {29{word == WORD_DRAIN_FLAG}});

  always @(posedge fclk) begin
    if (!frst_sync_n) begin
      read_live <= 29'd0;
    end else begin
      read_live <= read_data & {29{take & ~ahb_hwrite}};
    end
  end

  assign ahb_hrdata = {1'b0, read_live[28:22], 1'b0, read_live[21:15], 1'b0, read_live[14:0]};

  // ERROR takes two cycles, the first with the wait state
  assign ahb_hreadyout = ~error_first;

endmodule
