// Crossbar output for one partition. Each bank has its own round-robin
// arbiter over the lanes' heads for that bank, so the output can grant two
// updates a cycle, one per bank, into the two lanes of the partition port.
// Bank credits start at the queue depth and come back as pulses.
module dbs_xbar_output import dbs_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,

  // buffer heads of lanes 0 to 3 for this partition
  input  logic [3:0]               occupied,
  input  logic [3:0][UPD_BITS-1:0] head,
  output logic [3:0]               grant,
  output logic [3:0]               lane_credit,

  // partition port, one lane per bank
  output logic [1:0]                    out_valid,
  output logic [1:0][GRID_UPD_BITS-1:0] out_data,
  input  logic [1:0]               out_credit
);

  localparam int BANK_BIT = CELL_BITS + GRID_BITS + 1;
  localparam int CREDIT_BITS = $clog2(UPDATE_QUEUE_DEPTH + 1);

  logic [1:0]                  credit_return;
  logic [1:0][CREDIT_BITS-1:0] bank_credits;
  logic [1:0]                  bank_ready;
  logic [1:0][3:0]             request;
  logic [1:0][3:0]             bank_grant;
  logic [1:0][1:0]             priority_lane;
  logic [1:0]                  granted;
  logic [1:0][1:0]             granted_lane;
  logic [1:0][UPD_BITS-1:0]    selected;

  assign bank_ready[0] = bank_credits[0] != '0;
  assign bank_ready[1] = bank_credits[1] != '0;

  // one arbiter and port lane per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 4; lane++) begin : g_request
      assign request[bank][lane] = occupied[lane] && head[lane][BANK_BIT] == 1'(bank) && bank_ready[bank];
    end

    // round robin from priority_lane
    always_comb begin
      logic [1:0] candidate;
      bank_grant[bank] = '0;
      granted[bank] = 1'b0;
      granted_lane[bank] = '0;
      for (int step = 0; step < 4; step++) begin
        candidate = priority_lane[bank] + 2'(step);
        if (!granted[bank] && request[bank][candidate]) begin
          bank_grant[bank][candidate] = 1'b1;
          granted[bank] = 1'b1;
          granted_lane[bank] = candidate;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_lane[bank] <= '0;
      end else if (granted[bank]) begin
        priority_lane[bank] <= granted_lane[bank] + 2'd1;
      end
    end

    // selected head, zero when nothing is granted
    always_comb begin
      selected[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        selected[bank] = selected[bank] | ({UPD_BITS{bank_grant[bank][lane]}} & head[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[bank] <= 1'b0;
        out_data[bank] <= '0;
      end else begin
        out_valid[bank] <= granted[bank];
        out_data[bank] <= {selected[bank][29:25], selected[bank][22:19], selected[bank][17:0]};
      end
    end
  end

  // A head holds one update for one bank, so the two grants never meet.
  assign grant = bank_grant[0] | bank_grant[1];

  // credits back to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_credit <= '0;
    end else begin
      lane_credit <= grant;
    end
  end

  // bank credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
      bank_credits[0] <= CREDIT_BITS'(UPDATE_QUEUE_DEPTH);
      bank_credits[1] <= CREDIT_BITS'(UPDATE_QUEUE_DEPTH);
    end else begin
      credit_return <= out_credit;
      bank_credits[0] <= bank_credits[0] - CREDIT_BITS'(granted[0]) + CREDIT_BITS'(credit_return[0]);
      bank_credits[1] <= bank_credits[1] - CREDIT_BITS'(granted[1]) + CREDIT_BITS'(credit_return[1]);
    end
  end

endmodule
