// ==============================================================
// cds_types.svh   Bench types, random source and error log
// ==============================================================

// --------------------------------------------------------------
// Sizes and register offsets
// --------------------------------------------------------------

localparam int CORES         = 8;
localparam int PAIRS         = 4;
localparam int CORE_CREDITS  = 4;
localparam int MESH_OUT_CRED = 16;
localparam int MESH_IN_CRED  = 8;
localparam int MESH_IDS      = 64;

localparam bit [7:0] REG_PAIR_MODE0   = 8'h00;
localparam bit [7:0] REG_PAIR_CTRL    = 8'h10;
localparam bit [7:0] REG_PAIR_STATUS  = 8'h14;
localparam bit [7:0] REG_FAULT_STATUS = 8'h18;
localparam bit [7:0] REG_FAULT_CLEAR  = 8'h1C;
localparam bit [7:0] REG_DRAIN_FLAG   = 8'h20;

// Pair status bits
localparam int ST_LOCKSTEP    = 0;
localparam int ST_SWITCHING   = 3;
localparam int ST_WAIT_RESUME = 4;
localparam int ST_FENCED      = 5;
localparam int ST_FENCE_IDLE  = 6;

// The mesh model answers opcode 7 as a dataless request
localparam bit [3:0] OP_DATALESS = 4'd7;

// --------------------------------------------------------------
// Port bundles
// --------------------------------------------------------------

typedef struct {
  bit         req_valid;
  bit [95:0]  req_flit;
  bit         wdat_valid;
  bit [143:0] wdat_flit;
  bit         srsp_valid;
  bit [15:0]  srsp_flit;
  bit         rsp_credit;
  bit         snp_credit;
} core_in_t;

typedef struct {
  logic         rsp_valid;
  logic [159:0] rsp_flit;
  logic         snp_valid;
  logic [63:0]  snp_flit;
  logic         req_credit;
  logic         wdat_credit;
  logic         srsp_credit;
} core_out_t;

typedef struct {
  bit         rsp_valid;
  bit [159:0] rsp_flit;
  bit         snp_valid;
  bit [63:0]  snp_flit;
  bit [1:0]   snp_agents;
  bit         req_credit;
  bit         wdat_credit;
  bit         srsp_credit;
} mesh_in_t;

typedef struct {
  logic         req_valid;
  logic [95:0]  req_flit;
  logic         req_agent;
  logic         wdat_valid;
  logic [143:0] wdat_flit;
  logic         wdat_agent;
  logic         srsp_valid;
  logic [15:0]  srsp_flit;
  logic [1:0]   srsp_agents;
  logic         rsp_credit;
  logic         snp_credit;
} mesh_out_t;

typedef struct {
  bit        hsel;
  bit [31:0] haddr;
  bit [1:0]  htrans;
  bit        hwrite;
  bit [2:0]  hsize;
  bit [31:0] hwdata;
  bit        hready;
} ahb_in_t;

typedef struct {
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
} ahb_out_t;

// --------------------------------------------------------------
// Run state shared by the bench classes
// --------------------------------------------------------------

longint      cycle;
int unsigned error_count;
int unsigned error_shown;
bit          trace_on;

function automatic void fail(string where, string what);
  error_count++;
  if (error_shown < 60) begin
    error_shown++;
    $display("ERROR cycle %0d [%s] %s", cycle, where, what);
  end
endfunction

function automatic void note(string what);
  $display("NOTE cycle %0d %s", cycle, what);
endfunction

function automatic void trace(string what);
  if (trace_on)
    $display("TRACE cycle %0d %s", cycle, what);
endfunction

// --------------------------------------------------------------
// Random source
// --------------------------------------------------------------

// A local xorshift generator keeps every run identical in both simulators
class cds_random;
  bit [63:0] state;

  function new(bit [63:0] seed);
    state = seed ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 64'd0)
      state = 64'd1;
    void'(next64());
  endfunction

  function bit [63:0] next64();
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function int below(int limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = next64();
    return int'(value[62:31] % limit);
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

  function bit [127:0] bits128();
    return {next64(), next64()};
  endfunction
endclass
