// Grid side of the partition: update and readout ports of the two banks,
// scroll control and the bank idle flag
module dbs_lane_grid import dbs_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [1:0]  part_id,

  // updates for this partition's banks
  // one lane of the port for each bank
  input  logic [1:0]       grid_upd_valid,
  input  logic [1:0][26:0] grid_upd_data,
  output logic [1:0]       grid_upd_credit,

  // readout
  // A response comes out two cycles later than the bank's read latency, one
  // cycle for each port register, so 6 cycles with the 4-cycle bank read.
  input  logic        rdo_req_valid,
  input  logic [9:0]  rdo_req_addr,
  output logic        rdo_rsp_valid,
  output logic [63:0] rdo_rsp_data,

  // scroll
  input  logic        scroll,
  input  logic signed [15:0] origin_x,
  input  logic signed [15:0] origin_y,
  input  logic signed [15:0] next_x,
  input  logic signed [15:0] next_y,
  output logic        scroll_done,

  output logic        bank_idle,
  output logic        saturated,
  output logic        ready
);

  logic [1:0]       update_valid;
  logic [1:0][26:0] update_data;
  logic        far_valid;
  logic [8:0]  far_addr;
  logic [1:0]  far_cell;
  logic [15:0] far_increment;

  logic        request_valid;
  logic [9:0]  request_addr;

  logic [1:0]  bank_credit;
  logic [1:0]  data_valid;
  logic [63:0] data [2];
  logic [1:0]  idle;
  logic [1:0]  bank_ready;
  logic [1:0]  bank_saturated;

  logic        scroll_pending;

  // update port registers, one lane per bank, then one more register toward
  // bank 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      update_data <= '0;
      far_valid <= 1'b0;
      far_addr <= '0;
      far_cell <= '0;
      far_increment <= '0;
    end else begin
      update_valid <= grid_upd_valid;
      update_data <= grid_upd_data;
      far_valid <= update_valid[1];
      far_addr <= update_data[1][26:18];
      far_cell <= update_data[1][17:16];
      far_increment <= update_data[1][15:0];
    end
  end

  // readout port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_addr <= '0;
    end else begin
      request_valid <= rdo_req_valid;
      request_addr <= rdo_req_addr;
    end
  end

  // banks
  dbs_bank #(.BANK(0)) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .part_id(part_id),
    .upd_valid(update_valid[0]),
    .upd_addr(update_data[0][26:18]),
    .upd_cell(update_data[0][17:16]),
    .upd_increment(update_data[0][15:0]),
    .upd_credit(bank_credit[0]),
    .rdo_valid(request_valid && !request_addr[9]),
    .rdo_addr(request_addr[8:0]),
    .rdo_data_valid(data_valid[0]),
    .rdo_data(data[0]),
    .scroll_start(scroll),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .next_x(next_x),
    .next_y(next_y),
    .idle(idle[0]),
    .ready(bank_ready[0]),
    .saturated(bank_saturated[0])
  );

  dbs_bank #(.BANK(1)) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .part_id(part_id),
    .upd_valid(far_valid),
    .upd_addr(far_addr),
    .upd_cell(far_cell),
    .upd_increment(far_increment),
    .upd_credit(bank_credit[1]),
    .rdo_valid(request_valid && request_addr[9]),
    .rdo_addr(request_addr[8:0]),
    .rdo_data_valid(data_valid[1]),
    .rdo_data(data[1]),
    .scroll_start(scroll),
    .origin_x(origin_x),
    .origin_y(origin_y),
    .next_x(next_x),
    .next_y(next_y),
    .idle(idle[1]),
    .ready(bank_ready[1]),
    .saturated(bank_saturated[1])
  );

  // Both banks have the same read latency and take at most one request a
  // cycle between them, so their responses never meet. The data is masked
  // by its valid to keep the port at zero between responses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_rsp_valid <= 1'b0;
      rdo_rsp_data <= '0;
    end else begin
      rdo_rsp_valid <= data_valid[0] || data_valid[1];
      rdo_rsp_data <= (data[0] & {64{data_valid[0]}}) | (data[1] & {64{data_valid[1]}});
    end
  end

  // scroll
  // A bank's idle falls in the cycle after upd_valid or scroll_start reaches
  // it, so the flags below never see a bank idle that has work in hand. The
  // origin moves only once both banks are idle again, because they read the
  // current origin while they clear.
  assign scroll_done = scroll_pending && idle == 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scroll_pending <= 1'b0;
    end else if (scroll) begin
      scroll_pending <= 1'b1;
    end else if (scroll_done) begin
      scroll_pending <= 1'b0;
    end
  end

  // status and credit registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_upd_credit <= '0;
      bank_idle <= 1'b0;
      saturated <= 1'b0;
      ready <= 1'b0;
    end else begin
      grid_upd_credit <= bank_credit;
      bank_idle <= update_valid == '0 && !far_valid && !scroll_pending && idle == 2'b11;
      saturated <= bank_saturated != '0;
      ready <= bank_ready == 2'b11;
    end
  end

endmodule
