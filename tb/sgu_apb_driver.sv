// APB master
package sgu_apb_driver_pkg;
  import sgu_ref_model_pkg::*;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  typedef struct {
    int id;
    bit write;
    int address;
    logic [31:0] wdata;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    longint unsigned start_cycle;
    int access_cycles;
  } apb_result_t;

  class apb_driver;
    apb_request_t queue[$];
    apb_result_t results [int];
    apb_request_t active;
    int state;
    int next_id;
    int access_cycles;
    longint unsigned start_cycle;
    longint unsigned pclk_cycle;

    // Hold an access through a presetn pulse, then drop it on request
    bit hold_in_reset;
    bit abandon;

    // Start no access before this pclk edge
    longint unsigned hold_until;

    // Port values for the next cycle
    bit sel;
    bit enable;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;

    function new();
      state = APB_IDLE;
      next_id = 0;
      access_cycles = 0;
      start_cycle = 0;
      pclk_cycle = 0;
      hold_in_reset = 0;
      abandon = 0;
      hold_until = 0;
      sel = 0;
      enable = 0;
      write = 0;
      address = '0;
      wdata = '0;
    endfunction

    function int submit(bit write_access, int register_address, logic [31:0] write_data);
      apb_request_t request;
      request.id = ++next_id;
      request.write = write_access;
      request.address = register_address;
      request.wdata = write_data;
      queue.push_back(request);
      return request.id;
    endfunction

    function void finish(logic [31:0] rdata, bit slverr, bit aborted);
      apb_result_t result;
      result.rdata = rdata;
      result.slverr = slverr;
      result.aborted = aborted;
      result.start_cycle = start_cycle;
      result.access_cycles = access_cycles;
      results[active.id] = result;
      state = APB_IDLE;
    endfunction

    // Advance one pclk edge
    function void step(bit presetn, bit ready, logic [31:0] rdata, bit slverr);
      pclk_cycle++;
      case (state)
        APB_SETUP: begin
          if (!presetn && !hold_in_reset) finish('0, 0, 1);
          else state = APB_ACCESS;
        end
        APB_ACCESS: begin
          access_cycles++;
          if (!presetn) begin
            if (ready) fail("apb_ready high while presetn is asserted");
            if (!hold_in_reset || abandon) finish('0, 0, 1);
          end else if (abandon) begin
            finish('0, 0, 1);
          end else if (ready) begin
            finish(rdata, slverr, 0);
          end else if (access_cycles > 400) begin
            fail($sformatf("APB access to 0x%03h did not complete in 400 pclk cycles", active.address));
            finish('0, 1, 1);
          end
        end
        default: ;
      endcase

      if (state == APB_IDLE) begin
        abandon = 0;
        if (presetn && queue.size() > 0 && pclk_cycle >= hold_until) begin
          active = queue.pop_front();
          state = APB_SETUP;
          access_cycles = 0;
          start_cycle = pclk_cycle;
        end
      end

      sel = (state != APB_IDLE);
      enable = (state == APB_ACCESS);
      if (state != APB_IDLE) begin
        write = active.write;
        address = 12'(active.address);
        wdata = active.wdata;
      end else begin
        write = 1'($urandom);
        address = 12'($urandom);
        wdata = $urandom;
      end
    endfunction
  endclass

endpackage
