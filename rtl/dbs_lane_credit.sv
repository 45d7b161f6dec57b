// Update credits, one counter for each destination partition
module dbs_lane_credit import dbs_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] lane_upd_credit,
  input  logic       send,
  input  logic [1:0] destination,
  output logic [3:0] available
);

  localparam int COUNT_BITS = $clog2(LANE_UPD_CREDITS + 1);

  logic [3:0] returned;
  logic [3:0] nonzero;
  logic [COUNT_BITS-1:0] count [4];
  logic [COUNT_BITS-1:0] count_next [4];

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= lane_upd_credit;
    end
  end

  // counters
  // A returned credit counts in the cycle in which it is registered, so a
  // destination's credit goes round in 4 cycles and 4 of its credits keep one
  // update a cycle going. The other 4 let the lane run ahead with updates for
  // other partitions while this one's crossbar output serves other lanes. The
  // zero test has a register of its own to keep the compare out of the stall
  // decision.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      count_next[k] = count[k] + COUNT_BITS'(returned[k]) - COUNT_BITS'(send && destination == 2'(k));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= COUNT_BITS'(LANE_UPD_CREDITS);
        nonzero[k] <= 1'b1;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        count[k] <= count_next[k];
        nonzero[k] <= count_next[k] != '0;
      end
    end
  end

  assign available = nonzero | returned;

endmodule
