// Crossbar input of one lane. Each destination partition has a head, which
// its crossbar output sees and reads on a grant, and updates whose head is
// taken wait in a pool that the four destinations share. An update goes
// straight into its head when that head is free in this cycle, else into the
// lowest free pool entry. Each cycle the pool refills at most one head, chosen
// from this input's registers alone and loaded if it is empty or read in that
// cycle, so a head can be refilled in the cycle in which it is read.
module dbs_xbar_input import dbs_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_mode,

  // lane port
  input  logic                     write,
  input  logic [UPD_BITS-1:0]      write_data,

  // heads for partitions 0 to 3
  input  logic [3:0]               read,
  output logic [3:0]               occupied,
  output logic [3:0][UPD_BITS-1:0] head,
  output logic                     empty
);

  localparam int X2_BIT = CELL_BITS + 2;
  localparam int Y0_BIT = CELL_BITS + GRID_BITS;

  // An update goes to the pool only while its own head is taken, so with
  // LANE_UPD_CREDITS credits the pool never holds more than one less.
  localparam int POOL_SIZE = LANE_UPD_CREDITS - 1;

  logic [1:0]                write_part;
  logic [3:0]                head_valid;
  logic [3:0]                free;
  logic [3:0]                take;
  logic                      to_pool;

  logic [POOL_SIZE-1:0]      pool_valid;
  logic [UPD_BITS-1:0]       entry [POOL_SIZE];
  logic [1:0]                entry_part [POOL_SIZE];
  logic [POOL_SIZE-1:0]      spare;
  logic [POOL_SIZE-1:0]      match [4];
  logic [3:0]                waiting;
  logic [POOL_SIZE-1:0]      first [4];

  logic [1:0]                turn;
  logic [3:0]                ahead [4];
  logic [3:0]                select;
  logic [POOL_SIZE-1:0]      pick;
  logic [UPD_BITS-1:0]       refill_data;
  logic [3:0]                refill;
  logic [3:0]                from_lane;

  // incoming update
  assign write_part = {write_data[Y0_BIT], write_data[X2_BIT]};
  assign free = ~head_valid | read;

  for (genvar part = 0; part < 4; part++) begin : g_take
    assign take[part] = write && (write_part == 2'(part)) && free[part];
  end

  assign to_pool = write && !free[write_part];

  // Lowest set bit of a pool vector, found in blocks of four so that the
  // search is a shallow tree and not a chain through every entry
  localparam int BLOCK = 4;
  localparam int BLOCKS = (POOL_SIZE + BLOCK - 1) / BLOCK;

  function automatic logic [POOL_SIZE-1:0] lowest(input logic [POOL_SIZE-1:0] request);
    logic [BLOCKS*BLOCK-1:0] padded;
    logic [BLOCKS-1:0]       any;
    logic [BLOCKS*BLOCK-1:0] found;
    padded = (BLOCKS*BLOCK)'(request);
    for (int block = 0; block < BLOCKS; block++) begin
      any[block] = |padded[block*BLOCK +: BLOCK];
    end
    for (int position = 0; position < BLOCKS*BLOCK; position++) begin
      found[position] = padded[position]
        && (any & ~({BLOCKS{1'b1}} << (position / BLOCK))) == '0
        && (padded[(position / BLOCK) * BLOCK +: BLOCK] & ~({BLOCK{1'b1}} << (position % BLOCK))) == '0;
    end
    return found[POOL_SIZE-1:0];
  endfunction

  // lowest free pool entry
  assign spare = lowest(~pool_valid);

  // pool entries
  // Each entry is written only through its own clock gate, so the entries need
  // no reset and no enable mux.
  for (genvar slot = 0; slot < POOL_SIZE; slot++) begin : g_entry
    logic                entry_clk;
    logic [UPD_BITS-1:0] value;

    dbs_clock_gate u_gate (
      .clk(clk),
      .enable(to_pool && spare[slot]),
      .scan_mode(scan_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[slot] = value;
    assign entry_part[slot] = {value[Y0_BIT], value[X2_BIT]};
  end

  // lowest pool entry of each destination
  for (genvar part = 0; part < 4; part++) begin : g_first
    for (genvar slot = 0; slot < POOL_SIZE; slot++) begin : g_match
      assign match[part][slot] = pool_valid[slot] && entry_part[slot] == 2'(part);
    end

    assign waiting[part] = |match[part];
    assign first[part] = lowest(match[part]);
  end

  // refill choice
  // The choice and the pool read come from this input's registers alone, so
  // neither the outputs' grants nor the late lane data reach the refilled
  // registers. Heads that are empty at the start of the cycle come first, then
  // heads that are occupied now and may be read in this cycle, each group in
  // turn order. The order is decoded from registers while the pool search
  // runs, so the choice adds only about two gates to the refill path.
  for (genvar part = 0; part < 4; part++) begin : g_choice
    for (genvar other = 0; other < 4; other++) begin : g_order
      if (other == part) begin : g_self
        assign ahead[part][other] = 1'b0;
      end else begin : g_other
        assign ahead[part][other] = (head_valid[part] && !head_valid[other])
          || (head_valid[part] == head_valid[other] && 2'(other - turn) < 2'(part - turn));
      end
    end

    assign select[part] = waiting[part] && (waiting & ahead[part]) == '0;
  end

  always_comb begin
    pick = '0;
    for (int part = 0; part < 4; part++) begin
      pick = pick | ({POOL_SIZE{select[part]}} & first[part]);
    end
  end

  // The grant only decides whether the chosen head is refilled. The refill is
  // dropped for the cycle when that head stays occupied or when the incoming
  // update takes it.
  assign refill = select & free & ~take;

  always_comb begin
    refill_data = '0;
    for (int slot = 0; slot < POOL_SIZE; slot++) begin
      refill_data = refill_data | ({UPD_BITS{pick[slot]}} & entry[slot]);
    end
  end

  // head registers
  // Each head is two registers: one that only the lane writes and one that only
  // the pool refills, with the choice made after them. The lane data arrives
  // late over the top wires, so it must reach a register's D pin with no mux.
  for (genvar part = 0; part < 4; part++) begin : g_head
    logic                arrival_clk;
    logic                refill_clk;
    logic [UPD_BITS-1:0] arrival;
    logic [UPD_BITS-1:0] refilled;

    dbs_clock_gate u_arrival_gate (
      .clk(clk),
      .enable(take[part]),
      .scan_mode(scan_mode),
      .gated_clk(arrival_clk)
    );

    dbs_clock_gate u_refill_gate (
      .clk(clk),
      .enable(refill[part]),
      .scan_mode(scan_mode),
      .gated_clk(refill_clk)
    );

    always_ff @(posedge arrival_clk) begin
      arrival <= write_data;
    end

    always_ff @(posedge refill_clk) begin
      refilled <= refill_data;
    end

    assign head[part] = from_lane[part] ? arrival : refilled;
  end

  // valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= '0;
      from_lane <= '0;
      pool_valid <= '0;
      turn <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        head_valid[part] <= take[part] || refill[part] || (head_valid[part] && !read[part]);
        if (take[part]) begin
          from_lane[part] <= 1'b1;
        end else if (refill[part]) begin
          from_lane[part] <= 1'b0;
        end
      end
      pool_valid <= (pool_valid & ~({POOL_SIZE{refill != '0}} & pick)) | ({POOL_SIZE{to_pool}} & spare);

      // The turn stays on a head that was refilled, so a head that its
      // output reads every cycle keeps its refills while no empty head waits,
      // and moves past a chosen head that was not. With empty heads first, no
      // empty head then waits more than two cycles for its refill.
      for (int part = 0; part < 4; part++) begin
        if (select[part]) begin
          turn <= 2'(part + !refill[part]);
        end
      end
    end
  end

  assign occupied = head_valid;
  assign empty = (head_valid == '0) && (pool_valid == '0);

  // The lane's credits keep an update from reaching a full pool, where it
  // would be lost.
  always_ff @(posedge clk) begin
    if (rst_n && to_pool) begin
      assert (!(&pool_valid));
    end
    if (rst_n) begin
      assert ($countones(head_valid) + $countones(pool_valid) <= LANE_UPD_CREDITS);
    end

    // The choice order has no ties, and an occupied head is refilled only as
    // it is read. Both count ones, so the unknown state before the first reset
    // passes, as in the checks above.
    if (rst_n) begin
      assert ($onehot0(select));
      assert ($countones(refill & head_valid & ~read) == 0);
    end
  end

endmodule
