// Lane pipeline: maps each bin to a grid cell and holds the update until the
// lane has a credit. Every stage register sits behind one
// clock gate that opens when the pipeline advances, so the whole pipeline
// stalls while the hold register waits for a credit. A bin that fails the
// threshold, Doppler limit or window test continues as a bubble.
module dbs_lane_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // bins from spectrum control
  output logic        advance,
  input  logic        issue_valid,
  input  logic [15:0] issue_magnitude,
  input  logic [7:0]  issue_gate,
  input  logic [7:0]  issue_doppler,

  // settings
  input  logic [15:0] threshold,
  input  logic [7:0]  doppler_limit,
  input  logic [6:0]  half_doppler_minus_one,
  input  logic [15:0] speed,
  input  logic [7:0]  heading_cos_one,
  input  logic [7:0]  heading_cos_two,
  input  logic [7:0]  heading_cos_minus,
  input  logic [7:0]  heading_sin_one,
  input  logic [7:0]  heading_sin_two,
  input  logic [7:0]  heading_sin_minus,
  input  logic [7:0]  sine_x_minus,
  input  logic [7:0]  sine_y_minus,
  input  logic signed [31:0] position_x,
  input  logic signed [31:0] position_y,
  input  logic signed [15:0] origin_x,
  input  logic signed [15:0] origin_y,

  // updates leaving the lane
  output logic        lane_upd_valid,
  output logic [29:0] lane_upd_data,
  input  logic [3:0]  lane_upd_credit,

  output logic        empty
);

  logic pipe_clk;

  // issue
  logic        s1_valid;
  logic [15:0] s1_magnitude;
  logic [7:0]  s1_gate;
  logic [7:0]  s1_doppler;

  // threshold, Doppler offset
  logic        s2_valid;
  logic [15:0] s2_magnitude;
  logic [7:0]  s2_gate;
  logic signed [7:0] s2_offset;

  // Doppler limit, offset times speed in carry-save form
  logic        s3_valid;
  logic [15:0] s3_magnitude;
  logic [7:0]  s3_gate;
  logic [23:0] s3_product_sum;
  logic [23:0] s3_product_carry;

  // scaled offset
  logic        s4_valid;
  logic [15:0] s4_magnitude;
  logic [7:0]  s4_gate;
  logic signed [19:0] s4_scaled;

  // cosine and sine index
  logic        s5_valid;
  logic [15:0] s5_magnitude;
  logic [7:0]  s5_gate;
  logic signed [15:0] s5_cosine;
  logic [7:0]  s5_index;

  // sine
  logic        s6_valid;
  logic [15:0] s6_magnitude;
  logic [7:0]  s6_gate;
  logic signed [15:0] s6_cosine;
  logic [14:0] s6_sine;

  // rotation in carry-save form
  logic        s7_valid;
  logic [15:0] s7_magnitude;
  logic [7:0]  s7_gate;
  logic [31:0] s7_x_sum;
  logic [31:0] s7_x_carry;
  logic [31:0] s7_y_sum;
  logic [31:0] s7_y_carry;

  // direction per range gate, range gate in Booth digits
  logic        s8_valid;
  logic [15:0] s8_magnitude;
  logic [4:0]  s8_gate_one;
  logic [4:0]  s8_gate_two;
  logic [4:0]  s8_gate_minus;
  logic signed [17:0] s8_step_x;
  logic signed [17:0] s8_step_y;

  // position plus range times direction in carry-save form
  logic        s9_valid;
  logic [15:0] s9_magnitude;
  logic [32:0] s9_x_sum;
  logic [32:0] s9_x_carry;
  logic [32:0] s9_y_sum;
  logic [32:0] s9_y_carry;

  // world cell
  logic        s10_valid;
  logic [15:0] s10_magnitude;
  logic signed [20:0] s10_cell_x;
  logic signed [20:0] s10_cell_y;

  // window, hold for a credit
  logic        hold_valid;
  logic [29:0] hold_data;

  logic       available;
  logic       send;

  logic [7:0]  half_doppler;
  logic [8:0]  offset_abs;
  logic [3:0]  offset_one;
  logic [3:0]  offset_two;
  logic [3:0]  offset_minus;
  logic [23:0] product_sum;
  logic [23:0] product_carry;
  logic [23:0] product;
  logic [19:0] scaled_abs;
  logic [31:0] x_sum;
  logic [31:0] x_carry;
  logic [31:0] y_sum;
  logic [31:0] y_carry;
  logic [31:0] rotated_x;
  logic [31:0] rotated_y;
  logic [4:0]  gate_one;
  logic [4:0]  gate_two;
  logic [4:0]  gate_minus;
  logic [32:0] cell_x_sum;
  logic [32:0] cell_x_carry;
  logic [32:0] cell_y_sum;
  logic [32:0] cell_y_carry;
  logic [32:0] total_x;
  logic [32:0] total_y;
  logic signed [21:0] relative_x;
  logic signed [21:0] relative_y;
  logic in_window;

  // stall
  assign send = hold_valid && available;
  assign advance = !hold_valid || available;

  dbs_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(advance),
    .scan_mode(scan_mode),
    .gated_clk(pipe_clk)
  );

  // issue
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_magnitude <= '0;
      s1_gate <= '0;
      s1_doppler <= '0;
    end else begin
      s1_valid <= issue_valid;
      s1_magnitude <= issue_magnitude;
      s1_gate <= issue_gate;
      s1_doppler <= issue_doppler;
    end
  end

  // threshold, Doppler offset
  // d < D and D / 2 <= 128, so d - D / 2 always fits 8 bits.
  assign half_doppler = {1'b0, half_doppler_minus_one} + 8'd1;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_magnitude <= '0;
      s2_gate <= '0;
      s2_offset <= '0;
    end else begin
      s2_valid <= s1_valid && s1_magnitude >= threshold;
      s2_magnitude <= s1_magnitude;
      s2_gate <= s1_gate;
      s2_offset <= s1_doppler - half_doppler;
    end
  end

  // Doppler limit, offset times speed
  assign offset_abs = s2_offset[7] ? -9'(s2_offset) : 9'(s2_offset);

  dbs_lane_booth #(
    .WIDTH(8)
  ) u_offset_booth (
    .value(s2_offset),
    .one(offset_one),
    .two(offset_two),
    .minus(offset_minus)
  );

  dbs_lane_multiply #(
    .DIGITS(4),
    .B_WIDTH(17),
    .TERMS(1),
    .RESULT_WIDTH(24)
  ) u_speed_multiply (
    .one(offset_one),
    .two(offset_two),
    .minus(offset_minus),
    .b({1'b0, speed}),
    .addend(24'd0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_magnitude <= '0;
      s3_gate <= '0;
      s3_product_sum <= '0;
      s3_product_carry <= '0;
    end else begin
      s3_valid <= s2_valid && offset_abs <= {1'b0, doppler_limit};
      s3_magnitude <= s2_magnitude;
      s3_gate <= s2_gate;
      s3_product_sum <= product_sum;
      s3_product_carry <= product_carry;
    end
  end

  // scaled offset
  assign product = s3_product_sum + s3_product_carry;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_magnitude <= '0;
      s4_gate <= '0;
      s4_scaled <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_magnitude <= s3_magnitude;
      s4_gate <= s3_gate;
      s4_scaled <= 20'($signed(product) >>> 4);
    end
  end

  // cosine and sine index
  // The index is min(|c|, 16383) >> 6, which equals 255 once |c| reaches
  // 16384, so it can be taken from the unclamped value.
  assign scaled_abs = s4_scaled[19] ? 20'(-s4_scaled) : 20'(s4_scaled);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_magnitude <= '0;
      s5_gate <= '0;
      s5_cosine <= '0;
      s5_index <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_magnitude <= s4_magnitude;
      s5_gate <= s4_gate;
      if (s4_scaled > 20'sd16384) begin
        s5_cosine <= 16'sd16384;
      end else if (s4_scaled < -20'sd16384) begin
        s5_cosine <= -16'sd16384;
      end else begin
        s5_cosine <= s4_scaled[15:0];
      end
      s5_index <= scaled_abs > 20'd16383 ? 8'd255 : 8'(scaled_abs >> 6);
    end
  end

  // sine
  dbs_sin_rom u_sin_rom (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .index(s5_index),
    .sine(s6_sine)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_magnitude <= '0;
      s6_gate <= '0;
      s6_cosine <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_magnitude <= s5_magnitude;
      s6_gate <= s5_gate;
      s6_cosine <= s5_cosine;
    end
  end

  // rotation
  dbs_lane_multiply #(
    .DIGITS(8),
    .B_WIDTH(16),
    .TERMS(2),
    .RESULT_WIDTH(32)
  ) u_rotate_x (
    .one({heading_sin_one, heading_cos_one}),
    .two({heading_sin_two, heading_cos_two}),
    .minus({sine_x_minus, heading_cos_minus}),
    .b({{1'b0, s6_sine}, s6_cosine}),
    .addend(32'd0),
    .sum(x_sum),
    .carry(x_carry)
  );

  dbs_lane_multiply #(
    .DIGITS(8),
    .B_WIDTH(16),
    .TERMS(2),
    .RESULT_WIDTH(32)
  ) u_rotate_y (
    .one({heading_cos_one, heading_sin_one}),
    .two({heading_cos_two, heading_sin_two}),
    .minus({sine_y_minus, heading_sin_minus}),
    .b({{1'b0, s6_sine}, s6_cosine}),
    .addend(32'd0),
    .sum(y_sum),
    .carry(y_carry)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_magnitude <= '0;
      s7_gate <= '0;
      s7_x_sum <= '0;
      s7_x_carry <= '0;
      s7_y_sum <= '0;
      s7_y_carry <= '0;
    end else begin
      s7_valid <= s6_valid;
      s7_magnitude <= s6_magnitude;
      s7_gate <= s6_gate;
      s7_x_sum <= x_sum;
      s7_x_carry <= x_carry;
      s7_y_sum <= y_sum;
      s7_y_carry <= y_carry;
    end
  end

  // direction per range gate, range gate in Booth digits
  assign rotated_x = s7_x_sum + s7_x_carry;
  assign rotated_y = s7_y_sum + s7_y_carry;

  dbs_lane_booth #(
    .WIDTH(9)
  ) u_gate_booth (
    .value({1'b0, s7_gate}),
    .one(gate_one),
    .two(gate_two),
    .minus(gate_minus)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_magnitude <= '0;
      s8_gate_one <= '0;
      s8_gate_two <= '0;
      s8_gate_minus <= '0;
      s8_step_x <= '0;
      s8_step_y <= '0;
    end else begin
      s8_valid <= s7_valid;
      s8_magnitude <= s7_magnitude;
      s8_gate_one <= gate_one;
      s8_gate_two <= gate_two;
      s8_gate_minus <= gate_minus;
      s8_step_x <= 18'($signed(rotated_x) >>> 14);
      s8_step_y <= 18'($signed(rotated_y) >>> 14);
    end
  end

  // position plus range times direction
  dbs_lane_multiply #(
    .DIGITS(5),
    .B_WIDTH(18),
    .TERMS(1),
    .RESULT_WIDTH(33)
  ) u_range_x (
    .one(s8_gate_one),
    .two(s8_gate_two),
    .minus(s8_gate_minus),
    .b(s8_step_x),
    .addend(33'(position_x)),
    .sum(cell_x_sum),
    .carry(cell_x_carry)
  );

  dbs_lane_multiply #(
    .DIGITS(5),
    .B_WIDTH(18),
    .TERMS(1),
    .RESULT_WIDTH(33)
  ) u_range_y (
    .one(s8_gate_one),
    .two(s8_gate_two),
    .minus(s8_gate_minus),
    .b(s8_step_y),
    .addend(33'(position_y)),
    .sum(cell_y_sum),
    .carry(cell_y_carry)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
      s9_magnitude <= '0;
      s9_x_sum <= '0;
      s9_x_carry <= '0;
      s9_y_sum <= '0;
      s9_y_carry <= '0;
    end else begin
      s9_valid <= s8_valid;
      s9_magnitude <= s8_magnitude;
      s9_x_sum <= cell_x_sum;
      s9_x_carry <= cell_x_carry;
      s9_y_sum <= cell_y_sum;
      s9_y_carry <= cell_y_carry;
    end
  end

  // world cell
  assign total_x = s9_x_sum + s9_x_carry;
  assign total_y = s9_y_sum + s9_y_carry;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
      s10_magnitude <= '0;
      s10_cell_x <= '0;
      s10_cell_y <= '0;
    end else begin
      s10_valid <= s9_valid;
      s10_magnitude <= s9_magnitude;
      s10_cell_x <= 21'($signed(total_x) >>> 12);
      s10_cell_y <= 21'($signed(total_y) >>> 12);
    end
  end

  // window, hold for a credit
  assign relative_x = 22'(s10_cell_x) - 22'(origin_x);
  assign relative_y = 22'(s10_cell_y) - 22'(origin_y);
  assign in_window = relative_x >= 22'sd0 && relative_x <= 22'sd127 && relative_y >= 22'sd0 && relative_y <= 22'sd127;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
    end else begin
      hold_valid <= s10_valid && in_window;
      hold_data <= {s10_cell_y[6:0], s10_cell_x[6:0], s10_magnitude};
    end
  end

  // credits and port register
  dbs_lane_credit u_credit (
    .clk(clk),
    .rst_n(rst_n),
    .lane_upd_credit(lane_upd_credit),
    .send(send),
    .available(available)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_upd_valid <= 1'b0;
    end else begin
      lane_upd_valid <= send;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_upd_data <= '0;
    end else begin
      lane_upd_data <= hold_data;
    end
  end

  assign empty = !(s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid || s10_valid || hold_valid || lane_upd_valid);

endmodule
