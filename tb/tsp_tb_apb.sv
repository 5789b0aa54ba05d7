module tsp_tb_apb
  import tsp_bench_pkg::*;
  import tsp_scoreboard_pkg::*;
(
  input  logic              core_clk,
  output logic              apb_psel,
  output logic              apb_penable,
  output logic              apb_pwrite,
  output logic [11:0]       apb_paddr,
  output logic [31:0]       apb_pwdata,
  input  logic [31:0]       apb_prdata,
  input  logic              apb_pready,
  input  logic              apb_pslverr
);

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } operation_t;

  typedef struct {
    logic [31:0] data;
    logic error;
    longint setup_end;
    longint access_end;
    bit abandoned;
  } result_t;

  operation_t queue [$];
  result_t results [$];
  operation_t active;
  // 0 idle, 1 setup, 2 access
  int state;
  int access_cycles;
  bit allow_wait;

  logic psel_next;
  logic penable_next;
  logic pwrite_next;
  logic [11:0] paddr_next;
  logic [31:0] pwdata_next;
  longint setup_end_cycle;

  function automatic void apb_init();
    queue.delete();
    results.delete();
    state = 0;
    access_cycles = 0;
    allow_wait = 0;
    psel_next = 0;
    penable_next = 0;
    pwrite_next = 0;
    paddr_next = '0;
    pwdata_next = '0;
    setup_end_cycle = 0;
  endfunction

  function automatic void issue(bit write, logic [11:0] address, logic [31:0] data);
    operation_t operation;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    queue.push_back(operation);
  endfunction

  function automatic bit busy();
    return state != 0 || queue.size() > 0;
  endfunction

  function automatic void start_next();
    if (queue.size() > 0) begin
      active = queue.pop_front();
      state = 1;
      psel_next = 1;
      penable_next = 0;
      pwrite_next = active.write;
      paddr_next = active.address;
      pwdata_next = active.write ? active.data : 32'd0;
    end else begin
      state = 0;
      psel_next = 0;
      penable_next = 0;
      pwrite_next = 0;
      paddr_next = '0;
      pwdata_next = '0;
    end
  endfunction

  // The bus is reset with the block: the access in flight is given up, and one that ended at the first edge after
  // rst_core_n fell is void.
  function automatic void bus_reset(longint void_edge);
    result_t result;
    foreach (results[i]) begin
      if (results[i].access_end == void_edge) begin
        results[i].abandoned = 1;
      end
    end
    if (state != 0) begin
      result = '{default: '0};
      result.abandoned = 1;
      results.push_back(result);
    end
    queue.delete();
    state = 0;
    start_next();
  endfunction

  // called at the falling edge before every core edge; in_reset: the cfg domain is held in reset
  function automatic void step(bit cfg_edge_next, bit cfg_reset);
    result_t result;
    longint edge_next;
    edge_next = cycle + 1;

    // outputs of the block are zero outside the access phase, once the reset has acted
    if (cycle > 16 && !(apb_psel && apb_penable)) begin
      if (apb_pready) begin
        fail("apb_pready high outside an access phase");
      end
    end
    if (cycle > 16 && !(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != 32'd0) begin
      fail($sformatf("apb_prdata %h outside the access phase of a read", apb_prdata));
    end
    if (!cfg_edge_next) begin
      return;
    end

    case (state)
      0: begin
        start_next();
      end
      1: begin
        setup_end_cycle = edge_next;
        state = 2;
        access_cycles = 0;
        penable_next = 1;
      end
      default: begin
        access_cycles++;
        if (apb_pready) begin
          result.data = apb_prdata;
          result.error = apb_pslverr;
          result.setup_end = setup_end_cycle;
          result.access_end = edge_next;
          result.abandoned = 0;
          results.push_back(result);
          start_next();
        end else if (!allow_wait && !cfg_reset) begin
          fail($sformatf("APB %s of %h: no apb_pready in the first access cycle", active.write ? "write" : "read", active.address));
        end
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    apb_psel <= psel_next;
    apb_penable <= penable_next;
    apb_pwrite <= pwrite_next;
    apb_paddr <= paddr_next;
    apb_pwdata <= pwdata_next;
  end

endmodule
