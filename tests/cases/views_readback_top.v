module tsp_cluster_stub (
  core_clk,
  eng_desc_valid,
  eng_row_valid,
  slc0_rsp_valid,
  slc0_req_valid,
  snp_data_valid,
  snp_ack_ready,
  apb_psel,
  apb_pready
);
  input core_clk;
  input eng_desc_valid;
  output eng_row_valid;
  input slc0_rsp_valid;
  output slc0_req_valid;
  input snp_data_valid;
  output snp_ack_ready;
  input apb_psel;
  output apb_pready;

  tsp_top u_tsp (
    .core_clk(core_clk),
    .eng_desc_valid(eng_desc_valid),
    .eng_row_valid(eng_row_valid),
    .slc0_rsp_valid(slc0_rsp_valid),
    .slc0_req_valid(slc0_req_valid),
    .snp_data_valid(snp_data_valid),
    .snp_ack_ready(snp_ack_ready),
    .apb_psel(apb_psel),
    .apb_pready(apb_pready)
  );
endmodule
