// Lane partition: one sensor lane and a quarter of the grid in two banks
module dbs_lane import dbs_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  // bins from the staging FIFO
  input  logic        bin_valid,
  input  logic [31:0] bin_data,
  input  logic        bin_last,
  input  logic        bin_abort,
  output logic        bin_credit,

  // updates leaving the lane
  output logic        lane_upd_valid,
  output logic [29:0] lane_upd_data,
  input  logic [3:0]  lane_upd_credit,

  // updates for this partition's banks
  input  logic [1:0]       grid_upd_valid,
  input  logic [1:0][26:0] grid_upd_data,
  output logic [1:0]  grid_upd_credit,

  // readout, answered 6 cycles after the request and in request order
  input  logic        rdo_req_valid,
  input  logic [9:0]  rdo_req_addr,
  output logic        rdo_rsp_valid,
  output logic [63:0] rdo_rsp_data,

  // configuration words
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,

  // frame control
  input  logic        frm_cmd_valid,
  input  logic [1:0]  frm_cmd,
  output logic        frm_lane_idle,
  output logic        frm_bank_idle,

  // status
  output logic [3:0]  sts_flags,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic rst_sync_n;
  logic [1:0] part_id_q;

  logic       command_valid;
  logic [1:0] command;
  logic       start;
  logic       stop;
  logic       scroll;

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_abort;
  logic        pop;

  logic        advance;
  logic        issue_valid;
  logic [15:0] issue_magnitude;
  logic [7:0]  issue_gate;
  logic [7:0]  issue_doppler;
  logic        spectrum_busy;
  logic        framing_error;
  logic        incomplete;
  logic        pipe_empty;

  logic [15:0] speed;
  logic [7:0]  heading_cos_one;
  logic [7:0]  heading_cos_two;
  logic [7:0]  heading_cos_minus;
  logic [7:0]  heading_sin_one;
  logic [7:0]  heading_sin_two;
  logic [7:0]  heading_sin_minus;
  logic [7:0]  sine_x_minus;
  logic [7:0]  sine_y_minus;
  logic signed [31:0] position_x;
  logic signed [31:0] position_y;
  logic [15:0] threshold;
  logic [7:0]  doppler_limit;
  logic [6:0]  half_doppler_minus_one;
  logic [7:0]  gates_minus_one;
  logic signed [15:0] origin_x;
  logic signed [15:0] origin_y;
  logic signed [15:0] next_x;
  logic signed [15:0] next_y;
  logic        scroll_done;

  logic unused_scan;

  // reset, strap
  dbs_reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_sync_n)
  );

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      part_id_q <= '0;
    end else begin
      part_id_q <= part_id;
    end
  end

  // frame commands
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      command_valid <= 1'b0;
      command <= '0;
    end else begin
      command_valid <= frm_cmd_valid;
      command <= frm_cmd;
    end
  end

  assign start = command_valid && command == FRM_START;
  assign stop = command_valid && command == FRM_END;
  assign scroll = command_valid && command == FRM_SCROLL;

  // bins
  dbs_lane_input u_input (
    .clk(clk),
    .rst_n(rst_sync_n),
    .bin_valid(bin_valid),
    .bin_data(bin_data),
    .bin_last(bin_last),
    .bin_abort(bin_abort),
    .bin_credit(bin_credit),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_abort(head_abort),
    .pop(pop)
  );

  dbs_lane_spectrum u_spectrum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start(start),
    .stop(stop),
    .half_doppler_minus_one(half_doppler_minus_one),
    .gates_minus_one(gates_minus_one),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_last(head_last),
    .head_abort(head_abort),
    .pop(pop),
    .advance(advance),
    .issue_valid(issue_valid),
    .issue_magnitude(issue_magnitude),
    .issue_gate(issue_gate),
    .issue_doppler(issue_doppler),
    .busy(spectrum_busy),
    .framing_error(framing_error),
    .incomplete(incomplete)
  );

  // settings
  dbs_lane_config u_config (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_mode(scan_mode),
    .part_id(part_id_q),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .speed(speed),
    .heading_cos_one(heading_cos_one),
    .heading_cos_two(heading_cos_two),
    .heading_cos_minus(heading_cos_minus),
    .heading_sin_one(heading_sin_one),
    .heading_sin_two(heading_sin_two),
    .heading_sin_minus(heading_sin_minus),
    .sine_x_minus(sine_x_minus),
    .sine_y_minus(sine_y_minus),
    .position_x(position_x),
    .position_y(position_y),
    .threshold(threshold),
    .doppler_limit(doppler_limit),
    .half_doppler_minus_one(half_doppler_minus_one),
    .gates_minus_one(gates_minus_one),
    .scroll_done(scroll_done),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .next_x(next_x),
    .next_y(next_y)
  );

  // bin to update
  dbs_lane_pipe u_pipe (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_mode(scan_mode),
    .advance(advance),
    .issue_valid(issue_valid),
    .issue_magnitude(issue_magnitude),
    .issue_gate(issue_gate),
    .issue_doppler(issue_doppler),
    .threshold(threshold),
    .doppler_limit(doppler_limit),
    .half_doppler_minus_one(half_doppler_minus_one),
    .speed(speed),
    .heading_cos_one(heading_cos_one),
    .heading_cos_two(heading_cos_two),
    .heading_cos_minus(heading_cos_minus),
    .heading_sin_one(heading_sin_one),
    .heading_sin_two(heading_sin_two),
    .heading_sin_minus(heading_sin_minus),
    .sine_x_minus(sine_x_minus),
    .sine_y_minus(sine_y_minus),
    .position_x(position_x),
    .position_y(position_y),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .lane_upd_valid(lane_upd_valid),
    .lane_upd_data(lane_upd_data),
    .lane_upd_credit(lane_upd_credit),
    .empty(pipe_empty)
  );

  // grid banks
  dbs_lane_grid u_grid (
    .clk(clk),
    .rst_n(rst_sync_n),
    .scan_mode(scan_mode),
    .part_id(part_id_q),
    .grid_upd_valid(grid_upd_valid),
    .grid_upd_data(grid_upd_data),
    .grid_upd_credit(grid_upd_credit),
    .rdo_req_valid(rdo_req_valid),
    .rdo_req_addr(rdo_req_addr),
    .rdo_rsp_valid(rdo_rsp_valid),
    .rdo_rsp_data(rdo_rsp_data),
    .scroll(scroll),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .next_x(next_x),
    .next_y(next_y),
    .scroll_done(scroll_done),
    .bank_idle(frm_bank_idle),
    .saturated(sts_flags[STS_SATURATED]),
    .ready(sts_flags[STS_GRID_READY])
  );

  // lane idle and spectrum flags
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      frm_lane_idle <= 1'b1;
      sts_flags[STS_FRAMING] <= 1'b0;
      sts_flags[STS_INCOMPLETE] <= 1'b0;
    end else begin
      frm_lane_idle <= !start && !spectrum_busy && pipe_empty;
      sts_flags[STS_FRAMING] <= framing_error;
      sts_flags[STS_INCOMPLETE] <= incomplete;
    end
  end

  // Scan chains are stitched in the flow, so the chain ports stay open here.
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

endmodule
