// Doppler beam sharpening grid processor
module dbs_top (
  input  logic        clk,
  input  logic        rst_n,

  // sensor links
  input  logic        sen0_clk,
  input  logic        sen0_rst_n,
  input  logic [31:0] sen0_tdata,
  input  logic        sen0_tvalid,
  output logic        sen0_tready,
  input  logic        sen0_tlast,
  input  logic        sen1_clk,
  input  logic        sen1_rst_n,
  input  logic [31:0] sen1_tdata,
  input  logic        sen1_tvalid,
  output logic        sen1_tready,
  input  logic        sen1_tlast,
  input  logic        sen2_clk,
  input  logic        sen2_rst_n,
  input  logic [31:0] sen2_tdata,
  input  logic        sen2_tvalid,
  output logic        sen2_tready,
  input  logic        sen2_tlast,
  input  logic        sen3_clk,
  input  logic        sen3_rst_n,
  input  logic [31:0] sen3_tdata,
  input  logic        sen3_tvalid,
  output logic        sen3_tready,
  input  logic        sen3_tlast,

  // configuration packets
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  output logic        cfg_tready,
  input  logic        cfg_tlast,

  // grid readout
  output logic [63:0] rd_tdata,
  output logic        rd_tvalid,
  input  logic        rd_tready,
  output logic        rd_tlast,

  // to the lockstep safety controller
  output logic [15:0] safety_status,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic                  core_rst_n;

  // partition ports, [partition]
  logic [3:0]            bin_valid;
  logic [3:0][31:0]      bin_data;
  logic [3:0]            bin_last;
  logic [3:0]            bin_abort;
  logic [3:0]            bin_credit;
  logic [3:0]            lane_upd_valid;
  logic [3:0][29:0]      lane_upd_data;
  logic [3:0][3:0]       lane_upd_credit;
  logic [3:0][1:0]       grid_upd_valid;
  logic [3:0][1:0][26:0] grid_upd_data;
  logic [3:0][1:0]       grid_upd_credit;
  logic [3:0]            rdo_req_valid;
  logic [9:0]            rdo_req_addr;
  logic [3:0]            rdo_rsp_valid;
  logic [3:0][63:0]      rdo_rsp_data;
  logic                  cfg_valid;
  logic [31:0]           cfg_data;
  logic                  cfg_last;
  logic [3:0]            frm_cmd_valid;
  logic [1:0]            frm_cmd;
  logic [3:0]            frm_lane_idle;
  logic [3:0]            frm_bank_idle;
  logic [3:0][3:0]       sts_flags;

  // top-level control
  logic [3:0]            link_down;
  logic                  xbar_empty;
  logic                  grid_ready;
  logic                  frame_start;
  logic [31:0]           frame_timeout;
  logic                  frame_running;
  logic                  frame_end;
  logic                  cfg_error;
  logic                  timeout_event;
  logic                  readout_start;
  logic                  readout_done;
  logic                  readout_active;

  // core reset for the top's own logic
  dbs_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_rst_n)
  );

  // staging FIFOs, which take the raw core reset
  dbs_stage_fifo u_fifo0 (
    .sen_clk(sen0_clk),
    .sen_rst_n(sen0_rst_n),
    .sen_tdata(sen0_tdata),
    .sen_tvalid(sen0_tvalid),
    .sen_tready(sen0_tready),
    .sen_tlast(sen0_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bin_valid(bin_valid[0]),
    .bin_data(bin_data[0]),
    .bin_last(bin_last[0]),
    .bin_abort(bin_abort[0]),
    .bin_credit(bin_credit[0]),
    .link_down(link_down[0])
  );

  dbs_stage_fifo u_fifo1 (
    .sen_clk(sen1_clk),
    .sen_rst_n(sen1_rst_n),
    .sen_tdata(sen1_tdata),
    .sen_tvalid(sen1_tvalid),
    .sen_tready(sen1_tready),
    .sen_tlast(sen1_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bin_valid(bin_valid[1]),
    .bin_data(bin_data[1]),
    .bin_last(bin_last[1]),
    .bin_abort(bin_abort[1]),
    .bin_credit(bin_credit[1]),
    .link_down(link_down[1])
  );

  dbs_stage_fifo u_fifo2 (
    .sen_clk(sen2_clk),
    .sen_rst_n(sen2_rst_n),
    .sen_tdata(sen2_tdata),
    .sen_tvalid(sen2_tvalid),
    .sen_tready(sen2_tready),
    .sen_tlast(sen2_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bin_valid(bin_valid[2]),
    .bin_data(bin_data[2]),
    .bin_last(bin_last[2]),
    .bin_abort(bin_abort[2]),
    .bin_credit(bin_credit[2]),
    .link_down(link_down[2])
  );

  dbs_stage_fifo u_fifo3 (
    .sen_clk(sen3_clk),
    .sen_rst_n(sen3_rst_n),
    .sen_tdata(sen3_tdata),
    .sen_tvalid(sen3_tvalid),
    .sen_tready(sen3_tready),
    .sen_tlast(sen3_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .bin_valid(bin_valid[3]),
    .bin_data(bin_data[3]),
    .bin_last(bin_last[3]),
    .bin_abort(bin_abort[3]),
    .bin_credit(bin_credit[3]),
    .link_down(link_down[3])
  );

  // update crossbar, lane i in, partition j out
  dbs_xbar u_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .in_valid(lane_upd_valid),
    .in_data(lane_upd_data),
    .in_credit(lane_upd_credit),
    .out_valid(grid_upd_valid),
    .out_data(grid_upd_data),
    .out_credit(grid_upd_credit),
    .empty(xbar_empty)
  );

  // configuration
  dbs_cfg_parser u_cfg_parser (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tready(cfg_tready),
    .cfg_tlast(cfg_tlast),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .grid_ready(grid_ready),
    .frame_end(frame_end),
    .frame_start(frame_start),
    .frame_timeout(frame_timeout),
    .frame_running(frame_running),
    .cfg_error(cfg_error)
  );

  // frame sequence
  dbs_frame_ctrl u_frame_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_start(frame_start),
    .frame_timeout(frame_timeout),
    .frm_cmd_valid(frm_cmd_valid),
    .frm_cmd(frm_cmd),
    .frm_lane_idle(frm_lane_idle),
    .frm_bank_idle(frm_bank_idle),
    .xbar_empty(xbar_empty),
    .readout_start(readout_start),
    .readout_done(readout_done),
    .frame_end(frame_end),
    .timeout_event(timeout_event)
  );

  // grid readout
  dbs_readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .start(readout_start),
    .done(readout_done),
    .active(readout_active),
    .rdo_req_valid(rdo_req_valid),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid),
    .rdo_rsp_data(rdo_rsp_data),
    .rd_tdata(rd_tdata),
    .rd_tvalid(rd_tvalid),
    .rd_tready(rd_tready),
    .rd_tlast(rd_tlast)
  );

  // status
  dbs_safety_status u_safety_status (
    .clk(clk),
    .rst_n(core_rst_n),
    .sts_flags(sts_flags),
    .link_down(link_down),
    .cfg_error(cfg_error),
    .timeout_event(timeout_event),
    .frame_running(frame_running),
    .readout_active(readout_active),
    .frame_end(frame_end),
    .grid_ready(grid_ready),
    .safety_status(safety_status)
  );

  // partitions, raw core reset, scan chains 4i to 4i+3
  dbs_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(2'd0),
    .bin_valid(bin_valid[0]),
    .bin_data(bin_data[0]),
    .bin_last(bin_last[0]),
    .bin_abort(bin_abort[0]),
    .bin_credit(bin_credit[0]),
    .lane_upd_valid(lane_upd_valid[0]),
    .lane_upd_data(lane_upd_data[0]),
    .lane_upd_credit(lane_upd_credit[0]),
    .grid_upd_valid(grid_upd_valid[0]),
    .grid_upd_data(grid_upd_data[0]),
    .grid_upd_credit(grid_upd_credit[0]),
    .rdo_req_valid(rdo_req_valid[0]),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid[0]),
    .rdo_rsp_data(rdo_rsp_data[0]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .frm_cmd_valid(frm_cmd_valid[0]),
    .frm_cmd(frm_cmd),
    .frm_lane_idle(frm_lane_idle[0]),
    .frm_bank_idle(frm_bank_idle[0]),
    .sts_flags(sts_flags[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  dbs_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(2'd1),
    .bin_valid(bin_valid[1]),
    .bin_data(bin_data[1]),
    .bin_last(bin_last[1]),
    .bin_abort(bin_abort[1]),
    .bin_credit(bin_credit[1]),
    .lane_upd_valid(lane_upd_valid[1]),
    .lane_upd_data(lane_upd_data[1]),
    .lane_upd_credit(lane_upd_credit[1]),
    .grid_upd_valid(grid_upd_valid[1]),
    .grid_upd_data(grid_upd_data[1]),
    .grid_upd_credit(grid_upd_credit[1]),
    .rdo_req_valid(rdo_req_valid[1]),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid[1]),
    .rdo_rsp_data(rdo_rsp_data[1]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .frm_cmd_valid(frm_cmd_valid[1]),
    .frm_cmd(frm_cmd),
    .frm_lane_idle(frm_lane_idle[1]),
    .frm_bank_idle(frm_bank_idle[1]),
    .sts_flags(sts_flags[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dbs_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(2'd2),
    .bin_valid(bin_valid[2]),
    .bin_data(bin_data[2]),
    .bin_last(bin_last[2]),
    .bin_abort(bin_abort[2]),
    .bin_credit(bin_credit[2]),
    .lane_upd_valid(lane_upd_valid[2]),
    .lane_upd_data(lane_upd_data[2]),
    .lane_upd_credit(lane_upd_credit[2]),
    .grid_upd_valid(grid_upd_valid[2]),
    .grid_upd_data(grid_upd_data[2]),
    .grid_upd_credit(grid_upd_credit[2]),
    .rdo_req_valid(rdo_req_valid[2]),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid[2]),
    .rdo_rsp_data(rdo_rsp_data[2]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .frm_cmd_valid(frm_cmd_valid[2]),
    .frm_cmd(frm_cmd),
    .frm_lane_idle(frm_lane_idle[2]),
    .frm_bank_idle(frm_bank_idle[2]),
    .sts_flags(sts_flags[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dbs_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .part_id(2'd3),
    .bin_valid(bin_valid[3]),
    .bin_data(bin_data[3]),
    .bin_last(bin_last[3]),
    .bin_abort(bin_abort[3]),
    .bin_credit(bin_credit[3]),
    .lane_upd_valid(lane_upd_valid[3]),
    .lane_upd_data(lane_upd_data[3]),
    .lane_upd_credit(lane_upd_credit[3]),
    .grid_upd_valid(grid_upd_valid[3]),
    .grid_upd_data(grid_upd_data[3]),
    .grid_upd_credit(grid_upd_credit[3]),
    .rdo_req_valid(rdo_req_valid[3]),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid[3]),
    .rdo_rsp_data(rdo_rsp_data[3]),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .frm_cmd_valid(frm_cmd_valid[3]),
    .frm_cmd(frm_cmd),
    .frm_lane_idle(frm_lane_idle[3]),
    .frm_bank_idle(frm_bank_idle[3]),
    .sts_flags(sts_flags[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Chains 16 to 23 run through the top's own flops and are stitched in the
  // flow, so their outputs are tied low here.
  assign scan_out[23:16] = 8'd0;

endmodule
