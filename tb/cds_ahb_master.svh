// ==============================================================
// cds_ahb_master.svh   AHB-Lite master for the register port
// ==============================================================

typedef struct {
  bit [31:0] addr;
  bit        write;
  bit [31:0] wdata;
  bit [2:0]  size;
  bit [1:0]  trans;
  bit        sel;
  int        tag;
} ahb_xfer_t;

typedef struct {
  int        tag;
  bit        error;
  bit [31:0] rdata;
  longint    done;
} ahb_result_t;

class cds_ahb_master;
  cds_random    rng;
  ahb_xfer_t    queue [$];
  ahb_result_t  results [int];
  int           next_tag;
  bit           data_phase;
  ahb_xfer_t    current;
  bit           pipelined;
  bit           foreign_wait;

  function new(bit [63:0] seed);
    rng = new(seed + 64'd31337);
    reset_state();
  endfunction

  function void reset_state();
    queue.delete();
    data_phase = 0;
    pipelined = 0;
    foreign_wait = 0;
  endfunction

  function int post(bit [31:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2,
                    bit [1:0] trans = 2'b10, bit sel = 1);
    ahb_xfer_t item;
    item.addr = addr;
    item.write = write;
    item.wdata = wdata;
    item.size = size;
    item.trans = trans;
    item.sel = sel;
    item.tag = next_tag;
    next_tag++;
    queue.push_back(item);
    return item.tag;
  endfunction

  function bit done(int tag);
    return results.exists(tag);
  endfunction

  function bit busy();
    return data_phase || queue.size() > 0;
  endfunction

  // Transfers that are not taken (no select, BUSY or IDLE) finish at once
  function bit taken(ahb_xfer_t item);
    return item.sel && item.trans[1];
  endfunction

  function ahb_in_t drive(ahb_out_t out);
    ahb_in_t bus;
    ahb_result_t result;
    bit ready;
    bit finished;

    ready = out.hreadyout === 1'b1;
    finished = 0;
    bus.hsel = 0;
    bus.haddr = 32'(rng.next64());
    bus.htrans = 2'b00;
    bus.hwrite = rng.chance(50);
    bus.hsize = 3'd2;
    bus.hwdata = 32'(rng.next64());
    bus.hready = ready;

    // Data phase
    if (data_phase) begin
      bus.hwdata = current.write ? current.wdata : 32'(rng.next64());
      if (ready) begin
        result.tag = current.tag;
        result.error = out.hresp === 1'b1;
        result.rdata = out.hrdata;
        result.done = cycle;
        results[current.tag] = result;
        data_phase = 0;
        finished = 1;
      end
    end

    // Another slave's wait state, during which this slave takes nothing
    if (foreign_wait && !data_phase && ready && rng.chance(30)) begin
      bus.hready = 0;
      bus.hsel = 1;
      bus.htrans = 2'b10;
      bus.haddr = {24'h0, REG_PAIR_MODE0};
      bus.hwrite = 1;
      return bus;
    end

    // Address phase, back-to-back only when pipelined
    if (ready && !data_phase && queue.size() > 0 && (pipelined || !finished)) begin
      current = queue[0];
      void'(queue.pop_front());
      bus.hsel = current.sel;
      bus.haddr = current.addr;
      bus.htrans = current.trans;
      bus.hwrite = current.write;
      bus.hsize = current.size;
      if (taken(current)) begin
        data_phase = 1;
      end else begin
        result.tag = current.tag;
        result.error = 0;
        result.rdata = 32'h0;
        result.done = cycle;
        results[current.tag] = result;
      end
    end
    return bus;
  endfunction
endclass
