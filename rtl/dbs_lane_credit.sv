// Update credits, one counter shared by the four destination partitions
module dbs_lane_credit import dbs_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] lane_upd_credit,
  input  logic       send,
  output logic       available
);

  localparam int COUNT_BITS = $clog2(LANE_UPD_CREDITS + 1);

  logic [3:0]            returned;
  logic [2:0]            returned_count;
  logic                  nonzero;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= lane_upd_credit;
    end
  end

  // counter
  // Every returned credit counts in the cycle in which it is registered,
  // whichever partition sent it, so a credit goes round in 4 cycles. The zero
  // test has a register of its own to keep the compare out of the stall
  // decision.
  assign returned_count = 3'(returned[0]) + 3'(returned[1]) + 3'(returned[2]) + 3'(returned[3]);
  assign count_next = count + COUNT_BITS'(returned_count) - COUNT_BITS'(send);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= COUNT_BITS'(LANE_UPD_CREDITS);
      nonzero <= 1'b1;
    end else begin
      count <= count_next;
      nonzero <= count_next != '0;
    end
  end

  assign available = nonzero || (returned != '0);

endmodule
