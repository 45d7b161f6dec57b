// Update crossbar: each lane's input holds one head per owner
// partition {y[0], x[2]} and a pool of updates that the four share, so a busy
// partition holds up no other. Each partition's output takes up to two updates
// a cycle from the lanes' heads, one for each bank, in turn. Writing the input
// is the top-side register of the lane port.
module dbs_xbar import dbs_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic [3:0]            in_valid,
  input  logic [3:0][29:0]      in_data,
  output logic [3:0][3:0]       in_credit,
  output logic [3:0][1:0]       out_valid,
  output logic [3:0][1:0][26:0] out_data,
  input  logic [3:0][1:0]       out_credit,
  output logic                  empty
);

  logic [3:0][3:0]                  occupied;
  logic [3:0][3:0][UPD_BITS-1:0]    head;
  logic [3:0][3:0]                  grant;
  logic [3:0][3:0]                  lane_credit;
  logic [3:0][3:0]                  input_read;
  logic [3:0][3:0]                  input_occupied;
  logic [3:0][3:0][UPD_BITS-1:0]    input_head;
  logic [3:0]                       input_empty;

  // Heads are indexed [destination][lane] here, so that each output sees its
  // own four heads as one bus. The inputs and in_credit are indexed
  // [lane][destination].
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    dbs_xbar_input u_input (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .write(in_valid[lane]),
      .write_data(in_data[lane]),
      .read(input_read[lane]),
      .occupied(input_occupied[lane]),
      .head(input_head[lane]),
      .empty(input_empty[lane])
    );

    for (genvar part = 0; part < 4; part++) begin : g_part
      assign input_read[lane][part] = grant[part][lane];
      assign occupied[part][lane] = input_occupied[lane][part];
      assign head[part][lane] = input_head[lane][part];
      assign in_credit[lane][part] = lane_credit[part][lane];
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_output
    dbs_xbar_output u_output (
      .clk(clk),
      .rst_n(rst_n),
      .occupied(occupied[part]),
      .head(head[part]),
      .grant(grant[part]),
      .lane_credit(lane_credit[part]),
      .out_valid(out_valid[part]),
      .out_data(out_data[part]),
      .out_credit(out_credit[part])
    );
  end

  // Empty looks only at the inputs and output registers, not at the lane
  // pins, which are 2 mm of wire away. An update written in this cycle shows
  // one cycle later, which the frame controller allows for, since it counts
  // empty cycles only after every lane has been idle for two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= (input_empty == '1) && (out_valid == '0);
    end
  end

endmodule
