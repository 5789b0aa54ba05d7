module tsp_apb (
  input  logic             cfg_clk,
  input  logic             cfg_rst,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             enable,
  output logic [7:0]       probe_limit,
  output logic [8:0]       slot_limit,
  output logic [7:0]       error_clear,
  output logic             first_error_clear,
  output logic [7:0]       counter_clear,
  input  logic [31:0]      status,
  input  logic [7:0]       error_status,
  input  logic [31:0]      first_error,
  input  logic [7:0][31:0] counter
);

  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        access_done;
  logic        ready_next;
  logic        hit_ctrl;
  logic        hit_probe_limit;
  logic        hit_slot_limit;
  logic        hit_status;
  logic        hit_error_status;
  logic        hit_first_error;
  logic        hit_counter;
  logic        mapped;
  logic        range_error;
  logic        write;
  logic [31:0] read_value;

  // the flops still hold their last values in the first reset cycle, so the reset level masks them
  assign apb_pready = ready & ~cfg_rst;
  assign apb_pslverr = error & ~cfg_rst;
  assign apb_prdata = read_data & {32{~cfg_rst}};

  // access phase
  // ready is also raised in an access phase that began in reset, so the master is never left waiting
  assign access_done = apb_psel & apb_penable & ready;
  assign ready_next = apb_psel & ~access_done;

  // address map
  assign hit_ctrl = apb_paddr == 12'h000;
  assign hit_probe_limit = apb_paddr == 12'h004;
  assign hit_slot_limit = apb_paddr == 12'h008;
  assign hit_status = apb_paddr == 12'h00C;
  assign hit_error_status = apb_paddr == 12'h010;
  assign hit_first_error = apb_paddr == 12'h014;
  assign hit_counter = (apb_paddr[11:5] == 7'b0000010) & (apb_paddr[1:0] == 2'b00);
  assign mapped = hit_ctrl | hit_probe_limit | hit_slot_limit | hit_status | hit_error_status | hit_first_error | hit_counter;

  assign range_error = (hit_probe_limit & ((apb_pwdata[7:0] == 8'd0) | (apb_pwdata[7:0] > 8'd128)))
                     | (hit_slot_limit & ((apb_pwdata[8:0] == 9'd0) | (apb_pwdata[8:0] > 9'd256)));
  assign write = access_done & apb_pwrite & mapped & ~range_error;

  always_comb begin
    read_value = '0;
    if (hit_ctrl) begin
      read_value[0] = enable;
    end
    if (hit_probe_limit) begin
      read_value[7:0] = probe_limit;
    end
    if (hit_slot_limit) begin
      read_value[8:0] = slot_limit;
    end
    if (hit_status) begin
      read_value = status;
    end
    if (hit_error_status) begin
      read_value[7:0] = error_status;
    end
    if (hit_first_error) begin
      read_value = first_error;
    end
    if (hit_counter) begin
      read_value = counter[apb_paddr[4:2]];
    end
  end

  // bus response, sampled at the edge that ends the setup phase
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      ready <= ready_next;
      error <= ready_next & (~mapped | (apb_pwrite & range_error));
      read_data <= (ready_next & ~apb_pwrite) ? read_value : '0;
    end
  end

  // registers kept in cfg_clk
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      enable <= 1'b1;
      probe_limit <= 8'd128;
      slot_limit <= 9'd256;
    end else begin
      if (write & hit_ctrl) begin
        enable <= apb_pwdata[0];
      end
      if (write & hit_probe_limit) begin
        probe_limit <= apb_pwdata[7:0];
      end
      if (write & hit_slot_limit) begin
        slot_limit <= apb_pwdata[8:0];
      end
    end
  end

  // write strobes for registers kept in core_clk, held for one cfg cycle
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      error_clear <= '0;
      first_error_clear <= 1'b0;
      counter_clear <= '0;
    end else begin
      error_clear <= (write & hit_error_status) ? apb_pwdata[7:0] : 8'd0;
      first_error_clear <= write & hit_first_error & apb_pwdata[31];
      for (int k = 0; k < 8; k++) begin
        counter_clear[k] <= write & hit_counter & (apb_paddr[4:2] == 3'(k));
      end
    end
  end

endmodule
