// Update latency from lane to bank queue, measured on the top-level testbench's own runs
`timescale 1ns / 1ps

module dbs_top_latency_tb;

  localparam int DEFAULT_BOUND = 5;
  localparam int HISTOGRAM_BINS = 16;

  dbs_top_tb bench ();

  // lane output registers
  logic [3:0]       lane_valid;
  logic [3:0][29:0] lane_data;

  assign lane_valid[0] = bench.dut.u_lane0.lane_upd_valid;
  assign lane_valid[1] = bench.dut.u_lane1.lane_upd_valid;
  assign lane_valid[2] = bench.dut.u_lane2.lane_upd_valid;
  assign lane_valid[3] = bench.dut.u_lane3.lane_upd_valid;
  assign lane_data[0] = bench.dut.u_lane0.lane_upd_data;
  assign lane_data[1] = bench.dut.u_lane1.lane_upd_data;
  assign lane_data[2] = bench.dut.u_lane2.lane_upd_data;
  assign lane_data[3] = bench.dut.u_lane3.lane_upd_data;

  // bank queue inputs, as word address, cell and increment
  logic [3:0][1:0]       queue_valid;
  logic [3:0][1:0][26:0] queue_data;

  assign queue_valid[0][0] = bench.dut.u_lane0.u_grid.u_bank0.u_queue.upd_valid;
  assign queue_valid[0][1] = bench.dut.u_lane0.u_grid.u_bank1.u_queue.upd_valid;
  assign queue_valid[1][0] = bench.dut.u_lane1.u_grid.u_bank0.u_queue.upd_valid;
  assign queue_valid[1][1] = bench.dut.u_lane1.u_grid.u_bank1.u_queue.upd_valid;
  assign queue_valid[2][0] = bench.dut.u_lane2.u_grid.u_bank0.u_queue.upd_valid;
  assign queue_valid[2][1] = bench.dut.u_lane2.u_grid.u_bank1.u_queue.upd_valid;
  assign queue_valid[3][0] = bench.dut.u_lane3.u_grid.u_bank0.u_queue.upd_valid;
  assign queue_valid[3][1] = bench.dut.u_lane3.u_grid.u_bank1.u_queue.upd_valid;

  assign queue_data[0][0] = {bench.dut.u_lane0.u_grid.u_bank0.u_queue.upd_addr, bench.dut.u_lane0.u_grid.u_bank0.u_queue.upd_cell, bench.dut.u_lane0.u_grid.u_bank0.u_queue.upd_increment};
  assign queue_data[0][1] = {bench.dut.u_lane0.u_grid.u_bank1.u_queue.upd_addr, bench.dut.u_lane0.u_grid.u_bank1.u_queue.upd_cell, bench.dut.u_lane0.u_grid.u_bank1.u_queue.upd_increment};
  assign queue_data[1][0] = {bench.dut.u_lane1.u_grid.u_bank0.u_queue.upd_addr, bench.dut.u_lane1.u_grid.u_bank0.u_queue.upd_cell, bench.dut.u_lane1.u_grid.u_bank0.u_queue.upd_increment};
  assign queue_data[1][1] = {bench.dut.u_lane1.u_grid.u_bank1.u_queue.upd_addr, bench.dut.u_lane1.u_grid.u_bank1.u_queue.upd_cell, bench.dut.u_lane1.u_grid.u_bank1.u_queue.upd_increment};
  assign queue_data[2][0] = {bench.dut.u_lane2.u_grid.u_bank0.u_queue.upd_addr, bench.dut.u_lane2.u_grid.u_bank0.u_queue.upd_cell, bench.dut.u_lane2.u_grid.u_bank0.u_queue.upd_increment};
  assign queue_data[2][1] = {bench.dut.u_lane2.u_grid.u_bank1.u_queue.upd_addr, bench.dut.u_lane2.u_grid.u_bank1.u_queue.upd_cell, bench.dut.u_lane2.u_grid.u_bank1.u_queue.upd_increment};
  assign queue_data[3][0] = {bench.dut.u_lane3.u_grid.u_bank0.u_queue.upd_addr, bench.dut.u_lane3.u_grid.u_bank0.u_queue.upd_cell, bench.dut.u_lane3.u_grid.u_bank0.u_queue.upd_increment};
  assign queue_data[3][1] = {bench.dut.u_lane3.u_grid.u_bank1.u_queue.upd_addr, bench.dut.u_lane3.u_grid.u_bank1.u_queue.upd_cell, bench.dut.u_lane3.u_grid.u_bank1.u_queue.upd_increment};

  // bank credits at the crossbar outputs
  logic [3:0][1:0] bank_ready;

  assign bank_ready[0] = bench.dut.u_xbar.g_output[0].u_output.bank_ready;
  assign bank_ready[1] = bench.dut.u_xbar.g_output[1].u_output.bank_ready;
  assign bank_ready[2] = bench.dut.u_xbar.g_output[2].u_output.bank_ready;
  assign bank_ready[3] = bench.dut.u_xbar.g_output[3].u_output.bank_ready;

  typedef struct packed {
    logic [29:0] data;
    logic [1:0]  lane;
    logic        contended;
    longint      left;
  } flight_entry;

  flight_entry flight [4][$];
  logic [3:0][1:0] disturbed = '0;
  int bound = DEFAULT_BOUND;
  longint edges = 0;
  longint sent = 0;
  longint queued = 0;
  longint measured = 0;
  int longest = 0;
  int longest_contended = 0;
  longint histogram [HISTOGRAM_BINS] = '{default: 0};
  logic judged = 1'b0;

  initial begin
    if (!$value$plusargs("update_latency_bound=%d", bound)) bound = DEFAULT_BOUND;
  end

  // Latency counts the edges from the one that loads the lane's output register
  // to the one that writes the queue slot, so the uncontended path is 4 to bank 0
  // and 5 to bank 1. Updates are paired by value, oldest first. A lane's updates
  // for one partition can overtake each other in its crossbar input only after
  // their head there has waited for the output, and that marks every later
  // update of the lane for that partition contended, so pairing two equal
  // updates the wrong way round can only move the contended figure.
  always @(posedge bench.clk) begin
    edges++;

    // A core reset drops every update on its way.
    if (!bench.rst_n) begin
      for (int part = 0; part < 4; part++) flight[part].delete();
      disturbed = '0;
    end else if (bench.case_loaded && !bench.finished) begin

      // updates leaving the lanes
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane]) begin
          flight_entry entry;
          entry.data = lane_data[lane];
          entry.lane = 2'(lane);
          entry.contended = 1'b0;
          entry.left = edges;
          flight[{lane_data[lane][23], lane_data[lane][18]}].push_back(entry);
          sent++;
        end
      end

      // Each bank has its own arbiter, port lane and credit counter at the
      // crossbar output, so contention is judged per bank. It lasts until
      // nothing is on its way to that bank, because a lane's later updates
      // wait behind one that was held up.
      for (int part = 0; part < 4; part++) begin
        logic [3:0] behind;

        for (int bank = 0; bank < 2; bank++) begin
          logic [3:0] lanes;
          lanes = '0;
          foreach (flight[part][k]) begin
            if (flight[part][k].data[24] == 1'(bank)) lanes[flight[part][k].lane] = 1'b1;
          end
          if ($countones(lanes) > 1 || (lanes != '0 && !bank_ready[part][bank])) disturbed[part][bank] = 1'b1;
          if (disturbed[part][bank]) begin
            foreach (flight[part][k]) begin
              if (flight[part][k].data[24] == 1'(bank)) flight[part][k].contended = 1'b1;
            end
          end
        end

        // An update also waits behind an older one of its lane that was held
        // up at the other bank, because the lane's crossbar input keeps one
        // head for both banks of a partition.
        behind = '0;
        foreach (flight[part][k]) begin
          if (behind[flight[part][k].lane]) flight[part][k].contended = 1'b1;
          if (flight[part][k].contended) behind[flight[part][k].lane] = 1'b1;
        end
      end

      // updates entering the bank queues
      for (int part = 0; part < 4; part++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (queue_valid[part][bank]) begin
            logic [29:0] data;
            int found;
            data = {queue_data[part][bank][26:22], 1'(bank), 1'(part >> 1), queue_data[part][bank][21:18], 1'(part), queue_data[part][bank][17:0]};
            found = -1;
            foreach (flight[part][k]) begin
              if (found < 0 && flight[part][k].data == data) found = k;
            end
            if (found < 0) begin
              bench.report_error($sformatf("update %h entered the queue of partition %0d bank %0d but left no lane", data, part, bank));
            end else begin
              int latency;
              latency = int'(edges - flight[part][found].left) + 1;
              queued++;
              if (flight[part][found].contended) begin
                if (latency > longest_contended) longest_contended = latency;
              end else begin
                measured++;
                histogram[latency < HISTOGRAM_BINS ? latency : HISTOGRAM_BINS - 1]++;
                if (latency > longest) longest = latency;
                if (latency > bound) begin
                  bench.report_error($sformatf("update %h from lane %0d reached the queue of partition %0d bank %0d after %0d cycles, bound %0d",
                                               data, flight[part][found].lane, part, bank, latency, bound));
                end
              end
              flight[part].delete(found);
            end
          end
        end

        // bank quiet again
        for (int bank = 0; bank < 2; bank++) begin
          logic busy;
          busy = 1'b0;
          foreach (flight[part][k]) begin
            if (flight[part][k].data[24] == 1'(bank)) busy = 1'b1;
          end
          if (!busy) disturbed[part][bank] = 1'b0;
        end
      end
    end
  end

  // verdict, once every frame has ended and before the bench prints its own
  always @(negedge bench.clk) begin
    if (!judged && !bench.finished && bench.frame_count > 0 && bench.frames_closed == bench.frame_count) begin
      longint waiting;
      judged = 1'b1;
      waiting = 0;
      for (int part = 0; part < 4; part++) waiting += flight[part].size();
      $display("update latency: %0d of %0d queued updates measured without contention, longest %0d cycles, bound %0d, longest with contention %0d",
               measured, queued, longest, bound, longest_contended);
      for (int bin = 0; bin < HISTOGRAM_BINS; bin++) begin
        if (histogram[bin] != 0) $display("update latency: %0d cycles, %0d updates", bin, histogram[bin]);
      end
      if (measured == 0) bench.report_error($sformatf("%0d updates left the lanes and none was measured without contention", sent));
      if (waiting != 0) bench.report_error($sformatf("%0d updates left a lane and never reached a bank queue", waiting));
    end
  end

  // The bench can end without its frames, and then has already failed. A pass
  // without the verdict above means that its end sequence has changed, so fail.
  final begin
    if (!judged && bench.errors == 0) begin
      $display("ERROR: the bench passed before the update latency was judged");
      $display("BENCH FAIL");
    end
  end

endmodule
