// Sampler-feedback counter testbench
`timescale 1ns/1ps

module sfb_counter_tb;
  import sfb_model_pkg::*;
  import sfb_scoreboard_pkg::*;
  import sfb_stimulus_pkg::*;

  // Keep the coalescing window equal to the value that the design is built with, because the bench may not override
  // the parameter and cannot read it.
  localparam int COALESCE_WINDOW = 8;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  real core_period = 1.0;

  // texture stream
  logic tex_valid = 1'b0;
  logic tex_ready;
  logic tex_config = 1'b0;
  logic [7:0] tex_lane_valid = 8'd0;
  logic [23:0] tex_map = '0;
  logic [103:0] tex_u = '0;
  logic [103:0] tex_v = '0;
  logic [31:0] tex_mip = '0;
  logic [63:0] tex_lerp = '0;
  logic [63:0] tex_area = '0;
  beat_t stream_beat = '0;

  // AXI4 write port
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awid;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [63:0] axi_wdata;
  logic [7:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic [3:0] axi_bid;
  logic axi_error;
  logic [15:0] scan_out;

  // fabric behaviour
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int response_delay_min = 1;
  int response_delay_max = 4;
  int errors_wanted = 0;

  // fabric observations
  logic write_valid;
  logic [39:0] write_address;
  logic [63:0] write_data;
  int fabric_outstanding;
  int outstanding_peak;
  int fabric_writes;
  int address_first;
  int data_first;
  int same_cycle;
  int rewrites_in_flight;
  int errors_given;
  int fabric_violations;

  // checking state
  sfb_model model;
  sfb_scoreboard board;
  sfb_stimulus stimulus;
  logic [63:0] memory[logic [39:0]];
  string test = "workload";
  int seed = 1;
  int failures = 0;
  realtime watchdog_ns = 200000.0;
  int stream_timeout = 20000;
  int core_cycles = 0;
  int last_transfer = -2;
  int fab_cycles = 0;
  int fab_reset_cycles = 0;
  int transfers = 0;
  int stall_cycles = 0;
  int current_stall = 0;
  int longest_stall = 0;
  bit flush_pending = 0;
  bit flush_low = 0;
  int flush_order = 0;
  int predicted_writes = 0;
  int flushes_checked = 0;
  bit error_responded = 0;
  int error_age = 0;
  realtime first_address_ns = -1.0;
  realtime address_times[$];
  realtime core_reset_ns = -1.0;
  bit ready_sampled = 0;
  logic ready_at_start;
  logic ready_at_middle;
  bit address_offered = 0;
  bit data_offered = 0;

  // No-stall watch
  // A section opens with a beat taken after QUIET_CYCLES cycles with tex_ready high, no beat offered, both resets
  // released and every predicted write seen on AXI, so that no FIFO or register of a bank holds work. It stays open
  // while the model finds every cycle under the no-stall condition: at most four line updates, one a bank, a new line
  // in a bank at most every second cycle, and no write. The write register of each bank counts as unknown when a
  // section opens, so that its first line there is a new one.
  localparam int QUIET_CYCLES = 32;
  localparam int NO_STALL_LINES = 4;
  bit watch_open = 0;
  int watch_start = 0;
  int watch_beats = 0;
  int watched_beats = 0;
  int watch_sections = 0;
  int quiet_cycles = 0;
  string watch_end = "no section opened";
  bit bank_known[BANKS];
  line_key_t bank_line[BANKS];
  int bank_new_cycle[BANKS];

  // The walk after a core reset takes 256 cycles. Allow 16 more for the release through the reset synchronizer and
  // the ready flop, which the interface leaves unnumbered.
  localparam int WALK_CYCLES = 256;
  localparam int RELEASE_CYCLES = 16;

  // Give a core reset eight clk_fab cycles to reach the fabric side through its synchronizer
  localparam int CROSSING_CYCLES = 8;
  localparam real FAB_PERIOD = 1.333;

  sfb_counter dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .tex_valid(tex_valid),
    .tex_ready(tex_ready),
    .tex_config(tex_config),
    .tex_lane_valid(tex_lane_valid),
    .tex_map(tex_map),
    .tex_u(tex_u),
    .tex_v(tex_v),
    .tex_mip(tex_mip),
    .tex_lerp(tex_lerp),
    .tex_area(tex_area),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_bid(axi_bid),
    .axi_error(axi_error),
    .scan_enable(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  axi_memory fabric (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .aw_ready_percent(aw_ready_percent),
    .w_ready_percent(w_ready_percent),
    .response_delay_min(response_delay_min),
    .response_delay_max(response_delay_max),
    .errors_wanted(errors_wanted),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_bid(axi_bid),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .outstanding(fabric_outstanding),
    .outstanding_peak(outstanding_peak),
    .writes(fabric_writes),
    .address_first(address_first),
    .data_first(data_first),
    .same_cycle(same_cycle),
    .rewrites_in_flight(rewrites_in_flight),
    .errors_given(errors_given),
    .violations(fabric_violations)
  );

  // Reporting

  function automatic void fail(string text);
    failures++;
    $error("BENCH FAIL: %s at %0.3f ns", text, $realtime);
  endfunction

  function automatic void note(string text);
    $display("[%11.3f ns] %s: %s", $realtime, test, text);
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Start clk_fab 0.41 ns late and alternate half periods of 0.666 and 0.667 ns, which keeps the period at 1.333 ns
  // on a 1 ps time step.
  initial begin
    #0.41;
    forever begin
      clk_fab = 1'b1;
      #0.666;
      clk_fab = 1'b0;
      #0.667;
    end
  end

  // Stream monitor

  // Count the predictions here, because Verilator 5.046 can read a class member before a method call that changes it
  // in the same block.
  function automatic void collect_writes();
    while (model.writes.size() > 0) begin
      board.expect_write(model.writes.pop_front());
      predicted_writes++;
    end
  endfunction

  // Judge the line updates of one cycle against the no-stall condition, and return what breaks it
  function automatic string watch_reason(int new_writes);
    int bank_updates[BANKS];
    string reason;
    reason = "";
    foreach (bank_updates[b])
      bank_updates[b] = 0;
    if (new_writes > 0)
      $sformat(reason, "%0d writes predicted at cycle %0d", new_writes, core_cycles);
    if (model.applied.size() > NO_STALL_LINES)
      $sformat(reason, "%0d line updates at cycle %0d", model.applied.size(), core_cycles);
    while (model.applied.size() > 0) begin
      line_key_t key;
      int b;
      key = model.applied.pop_front();
      b = bank_of(key);
      bank_updates[b]++;
      if (bank_updates[b] > 1)
        $sformat(reason, "bank %0d takes %0d updates at cycle %0d", b, bank_updates[b], core_cycles);
      if (!bank_known[b] || bank_line[b] != key) begin
        if (core_cycles - bank_new_cycle[b] < 2)
          $sformat(reason, "bank %0d takes a new line at cycles %0d and %0d", b, bank_new_cycle[b], core_cycles);
        bank_known[b] = 1;
        bank_line[b] = key;
        bank_new_cycle[b] = core_cycles;
      end
    end
    return reason;
  endfunction

  // Open, extend or close the section under the no-stall condition after one cycle of the model
  function automatic void watch_cycle(bit opens, bit taken, bit barrier, int new_writes);
    string reason;
    if (opens) begin
      foreach (bank_known[b]) begin
        bank_known[b] = 0;
        bank_new_cycle[b] = -1000;
      end
      watch_open = 1;
      watch_start = core_cycles;
      watch_beats = 0;
      watch_sections++;
    end
    reason = watch_reason(new_writes);
    if (barrier)
      $sformat(reason, "a configuration packet at cycle %0d", core_cycles);
    if (!watch_open)
      return;
    if (reason != "") begin
      watch_open = 0;
      $sformat(watch_end, "%s, %0d beats after cycle %0d", reason, watch_beats, watch_start);
    end else if (taken) begin
      watch_beats++;
      watched_beats++;
    end
  endfunction

  always @(posedge clk_core) begin
    bit opens;
    int writes_before;
    // Judge the ports only once the first reset has reached every flop, since a netlist starts from random values.
    core_cycles++;
    if (!rst_core_n && tex_ready && core_cycles > 3)
      fail("tex_ready is high while rst_core_n is low");

    // Take every offered beat at once while a section is under the no-stall condition
    if (watch_open && tex_valid && !tex_ready && rst_core_n) begin
      fail($sformatf("cycle %0d: a beat was refused %0d beats into a section under the no-stall condition %s %0d",
                     core_cycles, watch_beats, "from cycle", watch_start));
      watch_open = 0;
      $sformat(watch_end, "a refused beat at cycle %0d", core_cycles);
    end
    if (!rst_core_n)
      watch_open = 0;

    // feed the model
    writes_before = predicted_writes;
    if (tex_valid && tex_ready) begin
      if (!rst_core_n)
        fail("a beat was transferred while rst_core_n is low");
      opens = !watch_open && quiet_cycles >= QUIET_CYCLES && !stream_beat.is_config && rst_fab_n &&
              board.missing(board.predicted) == 0;
      model.apply(stream_beat, core_cycles == last_transfer + 1);
      last_transfer = core_cycles;
      collect_writes();
      watch_cycle(opens, 1, stream_beat.is_config, predicted_writes - writes_before);
      transfers++;
      if (stream_beat.is_config && stream_beat.lane[0].mip == 4'(OP_FLUSH)) begin
        flush_pending = 1;
        flush_low = 0;
        flush_order = predicted_writes;
      end
    end else if (rst_core_n) begin
      model.idle();
      collect_writes();
      watch_cycle(0, 0, 0, predicted_writes - writes_before);
    end

    // quiet cycles before a section
    if (rst_core_n && rst_fab_n && tex_ready && !tex_valid)
      quiet_cycles++;
    else
      quiet_cycles = 0;

    // stalls of offered beats
    if (tex_valid && !tex_ready && rst_core_n) begin
      stall_cycles++;
      current_stall++;
      if (current_stall > longest_stall)
        longest_stall = current_stall;
    end else begin
      current_stall = 0;
    end

    if (flush_pending && !tex_ready)
      flush_low = 1;
  end

  // Check a flush in the first cycle that tex_ready is high again
  always @(posedge tex_ready) begin
    if (flush_pending && flush_low && rst_core_n) begin
      check_flush_complete();
      flush_pending = 0;
    end
  end

  function automatic void check_flush_complete();
    int missing;
    missing = board.missing(flush_order);
    if (missing > 0)
      fail($sformatf("tex_ready rose after a flush with %0d predicted writes not in memory, first %s", missing,
                     board.first_missing(flush_order)));
    if (fabric_outstanding != 0)
      fail($sformatf("tex_ready rose after a flush with %0d writes awaiting their response", fabric_outstanding));
    compare_image();
    flushes_checked++;
    note($sformatf("flush complete, memory holds all of %0d writes predicted so far", board.predicted));
  endfunction

  // Compare memory with the model wherever no write is still on its way
  function automatic void compare_image();
    int wrong;
    wrong = 0;
    foreach (board.image[address]) begin
      if (!board.image_known[address])
        continue;
      if (board.pending.exists(address) && board.pending[address].size() > 0)
        continue;
      if (!memory.exists(address) || memory[address] != board.image[address]) begin
        if (wrong < 4)
          fail($sformatf("memory at %h holds %h, expected %h", address,
                         memory.exists(address) ? memory[address] : 64'd0, board.image[address]));
        wrong++;
      end
    end
    if (wrong > 4)
      fail($sformatf("%0d words of memory differ from the model", wrong));
  endfunction

  // Reset checks

  always @(negedge rst_core_n) begin
    core_reset_ns = $realtime;
    if (model != null) begin
      model.reset();
      board.mark_optional(sfb_scoreboard::PREFIX);
    end
    flush_pending = 0;
    #0.01;
    if (tex_ready)
      fail("tex_ready did not fall with rst_core_n");
  end

  always @(posedge rst_core_n)
    core_reset_ns = -1.0;

  // Check the cycles from a core reset release to tex_ready against the walk of 256 words
  function automatic void check_walk(int cycles);
    if (cycles < WALK_CYCLES)
      fail($sformatf("tex_ready rose %0d cycles after rst_core_n, before a walk of %0d words", cycles, WALK_CYCLES));
    if (cycles > WALK_CYCLES + RELEASE_CYCLES)
      fail($sformatf("tex_ready rose %0d cycles after rst_core_n, more than the walk of %0d words and %0d cycles",
                     cycles, WALK_CYCLES, RELEASE_CYCLES));
  endfunction

  // Hold tex_ready for the whole cycle, because it comes from a flop and the filter stage uses it in the same cycle.
  // Sample it just after each edge and at the falling edge, and compare both with the value at the next edge.
  always @(posedge clk_core) begin
    if (rst_core_n && ready_sampled && core_cycles > 3 && core_reset_ns < 0.0 &&
        (tex_ready !== ready_at_start || tex_ready !== ready_at_middle))
      fail($sformatf("tex_ready changed within a cycle (%b after the edge, %b at the middle, %b at the end)",
                     ready_at_start, ready_at_middle, tex_ready));
    ready_sampled = 0;
    #(core_period * 0.05);
    ready_at_start = tex_ready;
    @(negedge clk_core);
    ready_at_middle = tex_ready;
    ready_sampled = rst_core_n;
  end

  always @(negedge rst_fab_n) begin
    if (board != null)
      board.mark_optional(sfb_scoreboard::ANY);
    #0.01;
    if (axi_awvalid || axi_wvalid || axi_bready)
      fail("axi_awvalid, axi_wvalid or axi_bready did not fall with rst_fab_n");
  end

  // Fabric monitor

  always @(posedge clk_fab) begin
    fab_cycles++;
    if (!rst_fab_n) begin
      if ((axi_awvalid || axi_wvalid || axi_bready) && fab_cycles > 3)
        fail("an AXI handshake output is high while rst_fab_n is low");
      fab_reset_cycles++;
      if (fab_reset_cycles > 3 && axi_error)
        fail("axi_error is not cleared by rst_fab_n");
      error_responded = 0;
      address_offered = 0;
      data_offered = 0;
    end else begin
      fab_reset_cycles = 0;

      // sticky error flag
      if (axi_error && !error_responded)
        fail("axi_error is high without an error response");
      if (error_responded) begin
        error_age++;
        if (error_age > 4 && !axi_error)
          fail("axi_error is low after an error response");
      end
      if (axi_bvalid && axi_bready && axi_bresp != 2'b00 && !error_responded) begin
        error_responded = 1;
        error_age = 0;
      end

      // No new write may be offered once a core reset has reached the fabric side, until the queue leaves reset
      if (core_reset_ns >= 0.0 && $realtime - core_reset_ns > CROSSING_CYCLES * FAB_PERIOD &&
          ((axi_awvalid && !address_offered) || (axi_wvalid && !data_offered)))
        fail($sformatf("a new write was offered on AXI %0.3f ns into a core reset", $realtime - core_reset_ns));
      address_offered = axi_awvalid && !axi_awready;
      data_offered = axi_wvalid && !axi_wready;

      // address handshake times
      if (axi_awvalid && axi_awready) begin
        address_times.push_back($realtime);
        if (first_address_ns < 0.0)
          first_address_ns = $realtime;
      end
    end

    // check each write as the fabric pairs its address and data
    if (rst_fab_n && write_valid) begin
      write_t write;
      string mismatch;
      write.address = write_address;
      write.data = write_data;
      memory[write.address] = write.data;
      mismatch = board.observe(write);
      if (mismatch != "")
        fail(mismatch);
    end
  end

  // Stream driver

  beat_t offer;
  bit offering = 0;
  bit drop_on_reset = 0;
  int offer_serial = 0;
  int offer_waited = 0;
  int send_cycles = 0;
  realtime offer_time = 0.0;
  event taken;
  event stop_run;

  // Hand one beat to the driver and wait until it is transferred, or dropped by a core reset
  task automatic send(beat_t beat);
    offer = beat;
    offer_time = $realtime;
    offering = 1;
    offer_serial++;
    @(taken);
  endtask

  // Drive a new offer at once, so that a beat handed over at the edge that took the last one leaves no gap. Only a
  // beat that send() hands over is driven: the block also ran once at time zero, and drove tex_valid with the
  // unset offer, which a random power-up state filled with lanes that the core then counted (workload, gate-level
  // simulation at one random power-up state in run signoff-3).
  always @(offer_serial) if (offering) begin
    logic [23:0] map;
    logic [103:0] u;
    logic [103:0] v;
    logic [31:0] mip;
    logic [63:0] lerp;
    logic [63:0] area;
    for (int i = 0; i < 8; i++) begin
      map[3*i +: 3] = offer.lane[i].map;
      u[13*i +: 13] = offer.lane[i].u;
      v[13*i +: 13] = offer.lane[i].v;
      mip[4*i +: 4] = offer.lane[i].mip;
      lerp[8*i +: 8] = offer.lane[i].lerp;
      area[8*i +: 8] = offer.lane[i].area;
    end
    stream_beat <= offer;
    tex_config <= offer.is_config;
    tex_lane_valid <= offer.lane_valid;
    tex_map <= map;
    tex_u <= u;
    tex_v <= v;
    tex_mip <= mip;
    tex_lerp <= lerp;
    tex_area <= area;
    tex_valid <= 1'b1;
  end

  // Retire the offer at the edge that transfers it. Every transfer must be of a beat that send() offered.
  always @(posedge clk_core) begin
    if (tex_valid && tex_ready && rst_core_n && !offering)
      fail("a beat was transferred that no send() offered");
    if (offering && $realtime > offer_time) begin
      send_cycles++;
      if (tex_valid && tex_ready) begin
        offering = 0;
        offer_waited = 0;
        tex_valid <= 1'b0;
        -> taken;
      end else if (drop_on_reset && !rst_core_n) begin
        offering = 0;
        offer_waited = 0;
        tex_valid <= 1'b0;
        -> taken;
      end else begin
        offer_waited++;
        if (offer_waited == stream_timeout) begin
          fail($sformatf("tex_ready stayed low for %0d cycles with a beat on offer", offer_waited));
          -> stop_run;
        end
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Stop the run after a check that leaves nothing to wait for
  task automatic abort(string text);
    fail(text);
    -> stop_run;
    forever @(posedge clk_core);
  endtask

  // Wait for tex_ready and return the cycles waited
  task automatic wait_ready(int limit, output int waited);
    waited = 0;
    while (!tex_ready) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit)
        abort($sformatf("tex_ready stayed low for %0d cycles", waited));
    end
  endtask

  task automatic set_fabric(int aw_percent, int w_percent, int delay_min, int delay_max);
    aw_ready_percent = aw_percent;
    w_ready_percent = w_percent;
    response_delay_min = delay_min;
    response_delay_max = delay_max;
  endtask

  // Configuration packets

  task automatic set_base(int map, logic [39:0] base);
    send(stimulus.config_beat(OP_SET_BASE, map, {base[39:3], 3'($urandom)}));
  endtask

  task automatic set_size(int map, int code);
    stimulus.size_code_of[map] = code;
    send(stimulus.config_beat(OP_SET_SIZE, map, {32'($urandom), 6'($urandom), 2'(code)}));
  endtask

  task automatic advance_epoch();
    send(stimulus.config_beat(OP_ADVANCE_EPOCH, $urandom, {$urandom, 8'($urandom)}));
  endtask

  task automatic flush();
    send(stimulus.config_beat(OP_FLUSH, $urandom, {$urandom, 8'($urandom)}));
  endtask

  task automatic no_operation(int op);
    send(stimulus.config_beat(op, $urandom, {$urandom, 8'($urandom)}));
  endtask

  task automatic set_all_bases(int variant);
    for (int m = 0; m < 8; m++)
      set_base(m, stimulus.map_base(m, variant));
  endtask

  // Wait until the check of the last flush has run
  task automatic wait_flush();
    int waited;
    @(posedge clk_core);
    waited = 0;
    while (flush_pending) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000)
        abort("tex_ready did not fall and rise again after a flush");
    end
  endtask

  // Send beats back to back and check that they took one cycle each, where the no-stall condition covers them
  // A covered case must also be under the condition in the model from its first beat to its last, so that a plan that
  // leaves the condition fails instead of passing unchecked.
  task automatic expect_no_stall(string what, beat_t beats[$], bit covered, output int cycles);
    int start;
    int watched;
    start = send_cycles;
    watched = watched_beats;
    foreach (beats[k])
      send(beats[k]);
    cycles = send_cycles - start;
    watched = watched_beats - watched;
    if (covered && watched != beats.size())
      fail($sformatf("%s: the model finds %0d of %0d beats under the no-stall condition, the section ended on %s",
                     what, watched, beats.size(), watch_end));
    if (cycles != beats.size() && covered)
      fail($sformatf("%s: %0d beats took %0d cycles, expected no stall", what, beats.size(), cycles));
    else
      note($sformatf("%s: %0d beats in %0d cycles, %0d under the no-stall condition", what, beats.size(), cycles,
                     watched));
  endtask

  // Run control

  task automatic finish_run();
    int total;
    note($sformatf("model: %0d beats, %0d samples, %0d updates (%0d merged), %0d evictions, %0d saturation copies",
                   model.beats, model.samples, model.updates, model.merged_updates, model.evictions,
                   model.saturation_copies));
    note($sformatf("model: %0d flush writes, %0d epoch advances", model.flush_writes, model.epoch_advances));
    note($sformatf("writes: %0d predicted, %0d observed, %0d lost to resets, %0d flushes checked", board.predicted,
                   board.observed, board.dropped, flushes_checked));
    note($sformatf("fabric: %0d writes, peak of %0d outstanding, %0d rewrites of a line in flight", fabric_writes,
                   outstanding_peak, rewrites_in_flight));
    note($sformatf("fabric: %0d error responses", errors_given));
    note($sformatf("fabric: address first %0d, data first %0d, both in one cycle %0d", address_first, data_first,
                   same_cycle));
    note($sformatf("stream: %0d transfers, %0d stalled cycles, longest stall %0d", transfers, stall_cycles,
                   longest_stall));
    note($sformatf("no-stall watch: %0d beats under the condition in %0d sections", watched_beats, watch_sections));
    total = failures + fabric_violations;
    if (total > 0)
      $display("BENCH FAIL: %0d checks failed", total);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  always @(stop_run)
    finish_run();

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    -> stop_run;
  end

  // Flush at the end and check that every predicted write reached memory
  task automatic final_check();
    int missing;
    note("final flush");
    flush();
    wait_flush();
    idle(300);
    board.forget(sfb_scoreboard::PREFIX);
    board.forget(sfb_scoreboard::ANY);
    missing = board.missing(board.predicted);
    if (missing > 0)
      fail($sformatf("%0d predicted writes never reached memory, first %s", missing,
                     board.first_missing(board.predicted)));
    if (fabric_outstanding != 0)
      fail($sformatf("%0d writes await their response at the end", fabric_outstanding));
    compare_image();
  endtask

  // Runs

  // Workload plans

  // One primitive's walk over a tile of its map, two texel rows at a time, one texel a pixel
  typedef struct {
    int map;
    int mip;
    int left;
    int width;
    int x;
    int y;
  } walk_t;

  // Lines that each bank will see, as the no-stall watch counts them
  line_key_t plan_line[BANKS];
  bit plan_known[BANKS];
  int plan_new[BANKS];
  line_key_t plan_resident[int];
  int plan_usage[logic [24:0]];

  function automatic walk_t walk_next(walk_t walk);
    walk_t next;
    next = walk;
    next.x = walk.x + 2;
    if (next.x + 1 >= walk.left + walk.width) begin
      next.x = walk.left;
      next.y = walk.y + 2;
    end
    return next;
  endfunction

  // A 2x2 quad of a walk in four lanes, with both weights of every lane above zero
  function automatic beat_t with_quad(beat_t beat, int first_lane, walk_t walk);
    beat_t result;
    result = beat;
    for (int k = 0; k < 4; k++)
      result = stimulus.with_lane(result, first_lane + k,
                                  stimulus.make_lane(walk.map, walk.x + k % 2, walk.y + k / 2, walk.mip,
                                                     int'($urandom_range(191, 64)), int'($urandom_range(4, 2))));
    return result;
  endfunction

  function automatic logic [24:0] region_of(lane_t lane, int level);
    int shift;
    int rx;
    int ry;
    shift = 4 + stimulus.size_code_of[lane.map] + level;
    rx = int'(lane.u) >> shift;
    ry = int'(lane.v) >> shift;
    return {lane.map, lane.mip + 4'(level), 8'(ry >> 1), 8'(rx >> 1), 1'(ry), 1'(rx)};
  endfunction

  // Count the distinct lines of a beat at both levels
  function automatic int lines_of(beat_t beat);
    bit seen[line_key_t];
    for (int i = 0; i < 8; i++)
      if (beat.lane_valid[i])
        for (int level = 0; level < 2; level++)
          seen[region_of(beat.lane[i], level) >> 2] = 1;
    return seen.num();
  endfunction

  // Forget the write registers, as the watch does when a section opens
  function automatic void plan_forget();
    foreach (plan_known[b]) begin
      plan_known[b] = 0;
      plan_new[b] = -1000;
    end
  endfunction

  // Take beat t into the plan if it keeps the no-stall condition, and follow its lines
  // Every lane must have both weights above zero, so that each lane updates a line at both levels.
  function automatic bit plan_takes(beat_t beat, int t);
    int added[logic [24:0]];
    line_key_t bank_key[int];
    for (int i = 0; i < 8; i++) begin
      if (!beat.lane_valid[i])
        continue;
      for (int level = 0; level < 2; level++) begin
        logic [24:0] region;
        region = region_of(beat.lane[i], level);
        if (!added.exists(region))
          added[region] = 0;
        added[region] += int'(beat.lane[i].area);
      end
    end

    // four lines in four banks, new ones at most every second beat, none replacing another, none near 4095
    foreach (added[region]) begin
      line_key_t key;
      int b;
      int place;
      key = region[24:2];
      b = bank_of(key);
      if (bank_key.exists(b) && bank_key[b] != key)
        return 0;
      bank_key[b] = key;
      if ((!plan_known[b] || plan_line[b] != key) && t - plan_new[b] < 2)
        return 0;
      place = b * WORDS + index_of(key);
      if (plan_resident.exists(place) && plan_resident[place] != key)
        return 0;
      if (plan_usage.exists(region) && plan_usage[region] + added[region] > 4000)
        return 0;
    end
    if (bank_key.num() > NO_STALL_LINES)
      return 0;

    // follow the banks
    foreach (bank_key[b]) begin
      if (!plan_known[b] || plan_line[b] != bank_key[b])
        plan_new[b] = t;
      plan_known[b] = 1;
      plan_line[b] = bank_key[b];
      plan_resident[b * WORDS + index_of(bank_key[b])] = bank_key[b];
    end
    foreach (added[region]) begin
      if (!plan_usage.exists(region))
        plan_usage[region] = 0;
      plan_usage[region] += added[region];
    end
    return 1;
  endfunction

  // Eight lanes a cycle as the filter stage sends them, measured over 2,400 cycles
  // Most beats are two neighbouring quads of one primitive at mip 0 of map 0, so that both halves name one line at
  // each level. A primitive starts 2 texels into a 32-texel line and a row pair at texel row 1, so that some beats
  // straddle a line. About a fifth of the beats carry a second primitive in lanes 4 to 7, at mip 2 of map 1. The two
  // tiles lie in different words of every bank, and a region's largest count stays below 4095. Where two quads would
  // break the no-stall condition, the beat samples one quad twice, or else repeats the places of the beat before it.
  task automatic run_workload();
    beat_t plan[$];
    beat_t previous;
    walk_t first;
    walk_t second;
    int whole;
    int split;
    int primitives;
    int repeats;
    int samples;
    int cycles;
    int waited;

    note("set the bases of maps 0 and 1");
    set_fabric(100, 100, 2, 8);
    set_base(0, stimulus.map_base(0, 0));
    set_base(1, stimulus.map_base(1, 0));

    // plan 3,000 beats
    first = '{map: 0, mip: 0, left: 2, width: 160, x: 2, y: 1};
    second = '{map: 1, mip: 2, left: 0, width: 64, x: 0, y: 0};
    plan_forget();
    whole = 0;
    split = 0;
    primitives = 0;
    repeats = 0;
    for (int t = 0; t < 3000; t++) begin
      beat_t beat;
      bit taken;
      walk_t next;
      if (t == 600)
        plan_forget();
      taken = 0;

      // two primitives, one in each half
      if (int'($urandom_range(99)) < 40) begin
        beat = with_quad(with_quad(stimulus.empty_beat(), 0, first), 4, second);
        if (plan_takes(beat, t)) begin
          first = walk_next(first);
          second = walk_next(second);
          taken = 1;
          if (t >= 600)
            primitives++;
        end
      end

      // two neighbouring quads of one primitive
      if (!taken) begin
        next = walk_next(first);
        beat = with_quad(with_quad(stimulus.empty_beat(), 0, first), 4, next);
        if (plan_takes(beat, t)) begin
          first = walk_next(next);
          taken = 1;
        end
      end

      // one quad sampled twice, which has at most three lines and lets the walk pass a row end
      if (!taken) begin
        beat = with_quad(with_quad(stimulus.empty_beat(), 0, first), 4, first);
        if (plan_takes(beat, t)) begin
          first = walk_next(first);
          taken = 1;
        end
      end

      // the places of the beat before
      if (!taken) begin
        beat = previous;
        for (int i = 0; i < 8; i++) begin
          beat.lane[i].lerp = 8'($urandom_range(191, 64));
          beat.lane[i].area = 8'($urandom_range(4, 2));
        end
        if (!plan_takes(beat, t))
          abort($sformatf("the workload plan found no beat under the no-stall condition at beat %0d", t));
        repeats++;
      end

      if (t >= 600) begin
        if (lines_of(beat) == 2)
          whole++;
        else
          split++;
      end
      plan.push_back(beat);
      previous = beat;
    end
    note($sformatf("plan: %0d measured beats with both halves in one line at each level, %0d with more lines", whole,
                   split));
    note($sformatf("plan: %0d measured beats with two primitives, %0d repeated places", primitives, repeats));
    if (whole < 1200 || split < 240)
      fail("the workload plan is not a mix of mostly single-line beats and some beats of more lines");

    note("warm up with 600 beats");
    idle(8);
    wait_ready(2000, waited);
    idle(64);
    for (int t = 0; t < 600; t++)
      send(plan.pop_front());
    idle(64);

    note("measure 2400 beats of eight lanes");
    samples = 0;
    foreach (plan[k])
      samples += $countones(plan[k].lane_valid);
    expect_no_stall("workload", plan, 1, cycles);
    $display("FIGURE samples %0d", samples);
    $display("FIGURE cycles %0d", cycles);
    if (samples < 8 * cycles)
      fail($sformatf("the workload window stalled: %0d samples in %0d cycles", samples, cycles));
    idle(32);
    if (model.evictions != 0 || model.saturation_copies != 0)
      fail($sformatf("the workload made %0d evictions and %0d saturation copies", model.evictions,
                     model.saturation_copies));
    final_check();
  endtask

  // Eight lanes a cycle on four lines in four banks, whose halves never share a line
  task automatic run_workload_split();
    line_key_t resident[int];
    int usage[line_key_t];
    beat_t plan[$];
    int ax;
    int ay;
    int bx;
    int by;
    int hold;
    int cycles;

    note("set the bases of maps 0 and 1");
    set_fabric(100, 100, 2, 8);
    set_base(0, stimulus.map_base(0, 0));
    set_base(1, stimulus.map_base(1, 0));
    idle(8);

    // Plan beats with lanes 0 to 3 in one line of map 0 at mip 0 and lanes 4 to 7 in one line of map 1 at mip 2.
    // Their four lines lie in four banks and change at most every second beat, so that no bank takes a new word more
    // often than once in two cycles, and no line is evicted or comes near saturation.
    hold = 0;
    ax = 0;
    ay = 0;
    bx = 1;
    by = 0;
    for (int t = 0; t < 3000; t++) begin
      beat_t beat;
      line_key_t keys[4];

      // Pick new lines at the first measured beat, because the no-stall watch takes every line of its first beat as
      // new.
      if (t == 600)
        hold = 0;

      // pick new lines
      if (hold == 0) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          int cax;
          int cay;
          int cbx;
          int cby;
          bit good;
          bit [7:0] banks_used;
          cax = int'($urandom_range(15));
          cay = int'($urandom_range(15));
          cbx = int'($urandom_range(15));
          cby = int'($urandom_range(15));
          keys[0] = make_key(3'd0, 4'd0, 8'(cay), 8'(cax));
          keys[1] = make_key(3'd0, 4'd1, 8'(cay / 2), 8'(cax / 2));
          keys[2] = make_key(3'd1, 4'd2, 8'(cby), 8'(cbx));
          keys[3] = make_key(3'd1, 4'd3, 8'(cby / 2), 8'(cbx / 2));
          good = 1;
          banks_used = 8'd0;
          for (int k = 0; k < 4; k++) begin
            int place;
            if (banks_used[bank_of(keys[k])])
              good = 0;
            banks_used[bank_of(keys[k])] = 1'b1;
            place = bank_of(keys[k]) * WORDS + index_of(keys[k]);
            if (resident.exists(place) && resident[place] != keys[k])
              good = 0;
            if (usage.exists(keys[k]) && usage[keys[k]] > 3000)
              good = 0;
          end
          if (good) begin
            ax = cax;
            ay = cay;
            bx = cbx;
            by = cby;
            break;
          end
        end
        hold = int'($urandom_range(4, 2));
      end

      // track residency and the largest possible count
      keys[0] = make_key(3'd0, 4'd0, 8'(ay), 8'(ax));
      keys[1] = make_key(3'd0, 4'd1, 8'(ay / 2), 8'(ax / 2));
      keys[2] = make_key(3'd1, 4'd2, 8'(by), 8'(bx));
      keys[3] = make_key(3'd1, 4'd3, 8'(by / 2), 8'(bx / 2));
      for (int k = 0; k < 4; k++) begin
        resident[bank_of(keys[k]) * WORDS + index_of(keys[k])] = keys[k];
        if (!usage.exists(keys[k]))
          usage[keys[k]] = 0;
        usage[keys[k]] += (k % 2 == 0) ? 3 : 12;
      end

      // Keep each lane's fine and coarse weights above zero, so that all four lines are present in every beat and
      // no bank sees a line arrive one beat late.
      beat = stimulus.empty_beat();
      for (int i = 0; i < 4; i++) begin
        beat = stimulus.with_lane(beat, i, stimulus.lane_at(0, 0, 0, ax, ay, i, int'($urandom_range(191, 64)),
                                                            int'($urandom_range(3, 2))));
        beat = stimulus.with_lane(beat, i + 4, stimulus.lane_at(1, 2, 0, bx, by, i, int'($urandom_range(191, 64)),
                                                                int'($urandom_range(3, 2))));
      end
      plan.push_back(beat);
      hold--;
    end

    note("warm up with 600 beats");
    for (int t = 0; t < 600; t++)
      send(plan.pop_front());
    idle(64);

    note("measure 2400 beats of eight lanes");
    expect_no_stall("split workload", plan, 1, cycles);
    idle(32);
    final_check();
  endtask


  // Random traffic, configuration packets and fabric behaviour
  task automatic run_random();
    set_fabric(70, 70, 1, 80);
    for (int m = 0; m < 8; m++) begin
      set_base(m, stimulus.map_base(m, 0));
      set_size(m, int'($urandom_range(3)));
    end
    stimulus.wander_hot_spots(8);
    for (int t = 0; t < 2500; t++) begin
      int pick;
      int map;

      // change the fabric and the hot spots now and then
      if (t % 250 == 0) begin
        set_fabric(int'($urandom_range(100, 20)), int'($urandom_range(100, 20)), 1, int'($urandom_range(120, 10)));
        note($sformatf("beat %0d: awready %0d%%, wready %0d%%, response delay up to %0d", t, aw_ready_percent,
                       w_ready_percent, response_delay_max));
      end
      if (t % 400 == 399)
        stimulus.wander_hot_spots(8);

      // one beat
      pick = int'($urandom_range(999));
      map = int'($urandom_range(7));
      if (pick < 3)
        advance_epoch();
      else if (pick < 5)
        set_base(map, stimulus.map_base(map, int'($urandom_range(20, 1))));
      else if (pick < 7)
        set_size(map, int'($urandom_range(3)));
      else if (pick < 9) begin
        note("flush in traffic");
        flush();
      end else if (pick < 10)
        no_operation(int'($urandom_range(15, 4)));
      else if (pick < 60)
        send(stimulus.two_level_beat(map, int'($urandom_range(14)), stimulus.hot_u[map] + int'($urandom_range(80)),
                                     stimulus.hot_v[map] + int'($urandom_range(70))));
      else if (pick < 90)
        send(stimulus.conflict_beat(map, int'($urandom_range(15)), int'($urandom_range(255)),
                                    int'($urandom_range(255)), int'($urandom_range(4, 2)),
                                    int'($urandom_range(255, 1))));
      else
        send(stimulus.random_beat(8, int'($urandom_range(100, 30))));
      if (int'($urandom_range(99)) < 15)
        idle(int'($urandom_range(6, 1)));
    end
    final_check();
  endtask

  // Bank conflicts, one line from both sort networks, beats over two mips, one line in consecutive beats
  task automatic run_conflicts();
    set_fabric(80, 60, 1, 40);
    for (int m = 0; m < 4; m++) begin
      set_base(m, stimulus.map_base(m, 0));
      set_size(m, m);
    end

    note("two lines of one bank and index in alternate beats");
    for (int t = 0; t < 60; t++)
      send(stimulus.line_beat(0, 0, 0, 2 + 32 * (t % 2), 4, int'($urandom_range(255)), int'($urandom_range(255, 1))));

    note("two and four lines of one bank and index within each beat");
    for (int t = 0; t < 80; t++)
      send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), 6, 10, (t < 40) ? 2 : 4,
                                  int'($urandom_range(255, 1))));

    note("one line from both sort networks, lanes at mips m and m + 1");
    for (int t = 0; t < 60; t++)
      send(stimulus.two_level_beat(1, (t % 5 == 4) ? 14 : int'($urandom_range(12)), int'($urandom_range(8180)),
                                   int'($urandom_range(8160))));

    note("beats that span two and three mips");
    for (int t = 0; t < 80; t++) begin
      beat_t beat;
      int mip;
      mip = int'($urandom_range(13));
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.make_lane(int'($urandom_range(3)), 512 + int'($urandom_range(255)),
                                                              700 + int'($urandom_range(255)),
                                                              mip + int'($urandom_range(2)), int'($urandom_range(255)),
                                                              int'($urandom_range(255, 1))));
      send(beat);
    end

    note("one line in consecutive beats");
    for (int t = 0; t < 40; t++)
      send(stimulus.line_beat(2, 3, 2, 9, 5, int'($urandom_range(255)), int'($urandom_range(40, 1))));

    note("mixed conflicts under backpressure");
    set_fabric(40, 50, 5, 90);
    for (int t = 0; t < 300; t++) begin
      if (t % 3 == 0)
        send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(255)),
                                    int'($urandom_range(255)), 3, int'($urandom_range(255, 1))));
      else
        send(stimulus.random_beat(4, 100));
    end
    final_check();
  endtask

  // Saturation copies, more updates, decay and saturation again
  task automatic run_saturation();
    int start;
    set_fabric(90, 90, 1, 30);
    set_base(0, stimulus.map_base(0, 0));
    set_base(1, stimulus.map_base(1, 0));
    set_size(1, 3);

    // Land on 3964, 3966 and 4094 before 4095, so that a copy made at any count below 4095 leaves an extra write
    note("step all four counters of a line in every bank through 3964, 3966 and 4094 to 4095");
    for (int t = 0; t < 10; t++) begin
      for (int b = 0; b < 8; b++) begin
        int first;
        int second;
        first = (t < 8) ? 255 : (t == 8) ? 2 : 1;
        second = (t < 7) ? 255 : (t == 7) ? 139 : (t == 8) ? 128 : 5;
        send(stimulus.step_beat(0, b / 4, 0, 20 + b % 2, 12 + (b / 2) % 2, first, second));
      end
    end
    if (model.saturation_copies != 8)
      fail($sformatf("the model made %0d saturation copies where 8 were planned", model.saturation_copies));
    flush();
    wait_flush();

    note("drive quadrant 0 of one line to 4095 with the full fine weight");
    for (int t = 0; t < 5; t++)
      send(stimulus.quadrant_beat(0, 0, 0, 2, 3, 0, 0, 255));

    note("raise the other quadrants of the saturated line");
    for (int t = 0; t < 8; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.lane_at(0, 0, 0, 2, 3, 1 + (i % 3), 0, 200));
      send(beat);
    end

    note("decay and saturate again");
    advance_epoch();
    for (int t = 0; t < 6; t++)
      send(stimulus.line_beat(0, 0, 0, 2, 3, 0, 255));
    advance_epoch();
    advance_epoch();
    for (int t = 0; t < 8; t++)
      send(stimulus.line_beat(0, 0, 0, 2, 3, 0, 255));

    note("saturate through the coarse level");
    for (int t = 0; t < 6; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.make_lane(1, 300 + i, 500 + i, 4, 255, 255));
      send(beat);
    end

    // Put both mips in each half of the beat, so that a window of 4 also merges the mip-5 line from both levels
    note("saturate through merged fine and coarse updates");
    start = model.merged_updates;
    for (int t = 0; t < 6; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++) begin
        if (i % 4 < 2)
          beat = stimulus.with_lane(beat, i, stimulus.make_lane(1, 600 + i, 900 + i, 4, 255, 255));
        else
          beat = stimulus.with_lane(beat, i, stimulus.make_lane(1, 300 + i, 450 + i, 5, 128, 255));
      end
      send(beat);
    end
    // The mip-5 line merges once in each window: twice a beat at a window of 4, once at 8, at least once for two
    // beats at 16.
    if (model.merged_updates - start < 48 / COALESCE_WINDOW)
      fail($sformatf("the model merged %0d updates where %0d were planned", model.merged_updates - start,
                     48 / COALESCE_WINDOW));

    note("evict a saturated line and bring it back");
    for (int t = 0; t < 30; t++) begin
      send(stimulus.line_beat(0, 0, 0, 2 + 32 * (t % 2), 3, int'($urandom_range(255)), 255));
      if (t % 7 == 6)
        advance_epoch();
    end

    note("random saturating traffic");
    stimulus.wander_hot_spots(2);
    for (int t = 0; t < 300; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++) begin
        lane_t lane;
        lane = stimulus.random_lane(2);
        lane.u = 13'(stimulus.hot_u[lane.map] + int'($urandom_range(40)));
        lane.v = 13'(stimulus.hot_v[lane.map] + int'($urandom_range(40)));
        lane.area = 8'($urandom_range(255, 180));
        beat = stimulus.with_lane(beat, i, lane);
      end
      send(beat);
      if (t % 60 == 59)
        advance_epoch();
    end
    final_check();
  endtask

  // Four and more epoch advances over lines of every age
  task automatic run_epoch();
    set_fabric(90, 90, 1, 20);
    set_all_bases(0);

    note("lines of ages 0 to 6 over seven advances");
    for (int age = 0; age < 7; age++) begin
      for (int t = 0; t < 2; t++)
        send(stimulus.line_beat(age % 4, 0, 0, 4 * age, 2, 0, 200));
      send(stimulus.line_beat(age % 4, 1, 0, 4 * age + 1, 3, 128, 250));
      send(stimulus.random_beat(4, 100));
      advance_epoch();
    end

    note("touch some old lines, evict others, leave the rest");
    send(stimulus.line_beat(0, 0, 0, 0, 2, 0, 1));
    send(stimulus.line_beat(1, 0, 0, 4, 2, 0, 3));
    send(stimulus.line_beat(2, 0, 0, 8 + 32, 2, 0, 5));
    advance_epoch();
    send(stimulus.line_beat(3, 0, 0, 12, 2, 0, 7));
    flush();
    wait_flush();

    note("saturated lines over advances, with walks behind evictions");
    set_fabric(30, 30, 10, 60);
    for (int t = 0; t < 200; t++) begin
      if (t % 25 == 24)
        advance_epoch();
      else if (t % 3 == 0)
        send(stimulus.conflict_beat(int'($urandom_range(3)), 0, int'($urandom_range(31)), 6, 2, 255));
      else
        send(stimulus.random_beat(4, 100));
    end

    note("eight advances without traffic");
    for (int t = 0; t < 8; t++)
      advance_epoch();
    send(stimulus.random_beat(4, 100));
    final_check();
  endtask

  // Flushes in traffic, behind pending evictions and a full writeback queue, and the drain rate
  task automatic run_flush();
    int waited;
    int first;
    int last;
    int start;
    realtime span;
    set_fabric(100, 100, 1, 8);
    set_all_bases(0);
    stimulus.wander_hot_spots(4);

    note("fill the banks with dirty lines");
    for (int t = 0; t < 150; t++)
      send(stimulus.random_beat(4, 100));

    note("hold the fabric and keep evicting until the queue is full");
    set_fabric(0, 0, 40, 120);
    fork
      begin
        for (int t = 0; t < 120; t++)
          send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(255)),
                                      int'($urandom_range(255)), 4, int'($urandom_range(255, 1))));
        note("flush behind pending evictions");
        flush();
        for (int t = 0; t < 20; t++)
          send(stimulus.random_beat(4, 100));
      end
      begin
        idle(3000);
        note($sformatf("release the fabric after a longest stall of %0d cycles", longest_stall));
        if (longest_stall < 500)
          fail("the held fabric did not stop the stream, so the queue never filled");
        set_fabric(60, 60, 30, 100);
      end
    join
    wait_ready(100000, waited);
    note($sformatf("stream running again after %0d more cycles", waited));
    wait_flush();

    note("flush in continuous traffic with slow responses");
    set_fabric(80, 80, 40, 100);
    for (int t = 0; t < 200; t++) begin
      if (t == 100)
        flush();
      else
        send(stimulus.random_beat(4, 100));
    end
    wait_flush();

    note("fill all 2048 words and measure how fast a flush drains them");
    set_fabric(100, 100, 2, 6);
    for (int t = 0; t < 256; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++) begin
        int line;
        line = t * 8 + i;
        beat = stimulus.with_lane(beat, i, stimulus.lane_at(0, line / 1024, 0, line % 32, (line / 32) % 32, i % 4, 0,
                                                            1 + (i % 7)));
      end
      send(beat);
    end
    idle(100);
    start = address_times.size();
    flush();
    wait_flush();
    first = start + 200;
    last = address_times.size() - 200;
    if (last - first < 1000)
      fail($sformatf("the flush wrote only %0d lines", address_times.size() - start));
    else begin
      span = address_times[last] - address_times[first];
      note($sformatf("drain rate %0.3f lines per ns over %0d lines", real'(last - first) / span, last - first));
      if (real'(last - first) / span < 0.9 * 0.375)
        fail($sformatf("lines drain at %0.3f per ns, below 0.375", real'(last - first) / span));
    end
    final_check();
  endtask

  // Reconfigure maps with resident lines and with lines on their way out
  task automatic run_reconfig();
    set_fabric(100, 100, 1, 10);
    set_all_bases(0);
    set_size(3, 1);
    stimulus.wander_hot_spots(8);

    note("resident lines in maps 3 and 5");
    for (int t = 0; t < 100; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++) begin
        lane_t lane;
        lane = stimulus.random_lane(8);
        lane.map = (i < 5) ? 3'd3 : 3'd5;
        lane.u = 13'(stimulus.hot_u[lane.map] + int'($urandom_range(200)));
        lane.v = 13'(stimulus.hot_v[lane.map] + int'($urandom_range(200)));
        beat = stimulus.with_lane(beat, i, lane);
      end
      send(beat);
    end

    note("SET_BASE of map 3 while its evictions wait on a held fabric");
    set_fabric(0, 0, 10, 40);
    fork
      begin
        for (int t = 0; t < 40; t++)
          send(stimulus.conflict_beat(3, int'($urandom_range(3)), int'($urandom_range(255)), int'($urandom_range(255)),
                                      3, int'($urandom_range(255, 1))));
        set_base(3, stimulus.map_base(3, 1));
      end
      begin
        idle(600);
        set_fabric(70, 70, 5, 40);
      end
    join

    note("new lines of map 3 at the new base");
    for (int t = 0; t < 100; t++)
      send(stimulus.random_beat(8, 100));

    note("SET_SIZE of maps 3 and 5 with resident lines");
    set_size(3, 3);
    for (int t = 0; t < 60; t++)
      send(stimulus.random_beat(8, 100));
    set_size(5, 2);
    for (int t = 0; t < 60; t++)
      send(stimulus.random_beat(8, 100));

    note("SET_BASE to the same base and of a map without lines, and no-operation packets");
    set_base(5, stimulus.map_base(5, 0));
    set_base(7, stimulus.map_base(7, 2));
    no_operation(4);
    no_operation(15);
    for (int t = 0; t < 60; t++)
      send(stimulus.random_beat(8, 100));
    set_base(3, stimulus.map_base(3, 0));
    for (int t = 0; t < 60; t++)
      send(stimulus.random_beat(8, 100));
    final_check();
  endtask

  // Mip 15, region sizes 16 and 128, coordinates at the top of their range, and an address that wraps
  task automatic run_mip15();
    set_fabric(100, 100, 1, 10);
    set_all_bases(0);
    set_size(7, 3);
    set_base(7, 40'hff_ffff_f000);

    note("mip 15 ignores the lerp, mip 14 feeds mip 15");
    for (int t = 0; t < 40; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++) begin
        int u;
        int v;
        u = 8191 - int'($urandom_range((t % 4 == 0) ? 0 : 300));
        v = 8191 - int'($urandom_range((t % 4 == 0) ? 0 : 300));
        beat = stimulus.with_lane(beat, i, stimulus.make_lane(6 + (i % 2), u, v, (i < 5) ? 15 : 14,
                                                              255 - int'($urandom_range(1)),
                                                              int'($urandom_range(255, 1))));
      end
      send(beat);
    end

    note("weights that round to zero at one level");
    for (int t = 0; t < 20; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.make_lane(6 + (i % 2), int'($urandom_range(8191)),
                                                              int'($urandom_range(8191)), int'($urandom_range(15)),
                                                              (i < 4) ? 128 : 127, 1));
      send(beat);
    end

    note("every size code with coordinates up to 8191");
    for (int code = 0; code < 4; code++) begin
      set_size(6, code);
      for (int t = 0; t < 30; t++) begin
        beat_t beat;
        beat = stimulus.empty_beat();
        for (int i = 0; i < 8; i++)
          beat = stimulus.with_lane(beat, i, stimulus.make_lane(6, (t * 271 + i * 1000) % 8192,
                                                                8191 - (t * 97 + i * 13) % 8192,
                                                                int'($urandom_range(15)), int'($urandom_range(255)),
                                                                int'($urandom_range(255))));
        send(beat);
      end
    end
    final_check();
  endtask

  // Error responses set axi_error, which stays high while the block goes on
  task automatic fabric_errors();
    set_fabric(80, 80, 1, 30);
    set_all_bases(0);
    stimulus.wander_hot_spots(4);
    for (int t = 0; t < 150; t++)
      send(stimulus.random_beat(4, 100));

    note("a slave error response");
    errors_wanted = 1;
    for (int t = 0; t < 200; t++)
      send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(255)),
                                  int'($urandom_range(255)), 3, int'($urandom_range(255, 1))));
    if (!axi_error)
      fail("axi_error did not rise after an error response");

    note("a decode error response, a flush and more traffic");
    errors_wanted = 2;
    for (int t = 0; t < 200; t++)
      send(stimulus.random_beat(4, 100));
    flush();
    wait_flush();
    if (!axi_error)
      fail("axi_error fell without rst_fab_n");
    for (int t = 0; t < 100; t++)
      send(stimulus.random_beat(4, 100));
  endtask

  // Send evicting traffic until a core reset drops the beat on offer
  task automatic send_until_core_reset();
    int t;
    t = 0;
    while (rst_core_n) begin
      if (t % 3 == 0)
        send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(255)),
                                    int'($urandom_range(255)), 3, int'($urandom_range(255, 1))));
      else
        send(stimulus.random_beat(4, 100));
      t++;
    end
  endtask

  // Take the first beat after a core reset release and check the time to tex_ready
  task automatic restart_after_core_reset();
    int cycles;
    @(posedge clk_core);
    cycles = send_cycles;
    send(stimulus.line_beat(0, 0, 0, 5, 7, 100, 200));
    cycles = send_cycles - cycles;
    note($sformatf("first beat taken %0d cycles after the release", cycles));
    check_walk(cycles);
    set_all_bases(0);
  endtask

  // Reset clk_core alone in traffic, then offer a beat from the release on
  // With in_stall set the reset asserts in a cycle that refuses a beat, so that a held window is in the crossbar. With
  // hold_fabric set the fabric takes nothing from shortly before the reset until 20 cycles into it, so that a write
  // stays on offer with the next line loaded behind it.
  task automatic reset_core_in_traffic(real before_edge, int hold_cycles, bit in_stall, bit hold_fabric);
    set_fabric(60, 60, 20, 90);
    drop_on_reset = 1;
    fork
      send_until_core_reset();
      begin
        // wait for a cycle that offers a beat, with tex_ready high or low as asked
        idle(150 + int'($urandom_range(100)));
        if (hold_fabric)
          set_fabric(0, 0, 20, 90);
        forever begin
          @(posedge clk_core);
          #0.01;
          if (tex_valid && tex_ready != in_stall)
            break;
        end
        #(core_period - 0.01 - before_edge);
        if (in_stall)
          note($sformatf("assert rst_core_n %0.2f ns before an edge that refuses a beat, %0d writes predicted",
                         before_edge, board.predicted));
        else
          note($sformatf("assert rst_core_n %0.2f ns before an edge that takes a beat, %0d writes predicted",
                         before_edge, board.predicted));
        rst_core_n = 1'b0;
        if (hold_fabric) begin
          repeat (20) @(posedge clk_fab);
          set_fabric(60, 60, 20, 90);
        end
      end
    join
    drop_on_reset = 0;
    idle(hold_cycles);
    #(core_period * 0.3);
    note($sformatf("release rst_core_n after %0.1f ns", $realtime - core_reset_ns));
    rst_core_n = 1'b1;
    restart_after_core_reset();
    for (int t = 0; t < 80; t++)
      send(stimulus.random_beat(4, 100));
  endtask

  // Reset the core while the writer drains a full queue at full rate, when half of its cycles load a line, so that the
  // reset can find a line only partly loaded
  task automatic reset_core_while_draining();
    set_fabric(0, 0, 2, 8);
    drop_on_reset = 1;
    fork
      send_until_core_reset();
      begin
        int waited;
        // Wait for a stall that outlasts any barrier, which only a full queue can then cause
        waited = 0;
        while (current_stall < 1200 && waited < 10000) begin
          @(posedge clk_core);
          waited++;
        end
        if (waited == 10000)
          fail("the held fabric did not fill the queue");
        set_fabric(100, 100, 2, 8);
        repeat (int'($urandom_range(24, 4))) @(posedge clk_fab);
        #(core_period * real'($urandom_range(99)) / 100.0);
        note($sformatf("assert rst_core_n while a full queue drains, %0d writes predicted", board.predicted));
        rst_core_n = 1'b0;
      end
    join
    drop_on_reset = 0;
    idle(int'($urandom_range(8, 3)));
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    note("release rst_core_n");
    restart_after_core_reset();
  endtask

  // Reset an idle core that holds dirty lines in every bank, whose counts must be lost
  // A bank that is not busy has its clock gated, so this is the case in which a bank could miss the reset.
  task automatic reset_idle_core();
    int waited;
    set_fabric(100, 100, 2, 8);
    note("leave dirty lines in every bank and let the block go idle");
    for (int b = 0; b < 8; b++)
      send(stimulus.line_beat(int'($urandom_range(3)), b / 4, 0, 6 + b % 2, 8 + (b / 2) % 2, 0, 50));
    for (int t = 0; t < 40; t++)
      send(stimulus.random_beat(4, 100));
    idle(400);
    if (model.dirty_lines() < 8)
      fail($sformatf("the model holds only %0d dirty lines before the reset", model.dirty_lines()));
    if (fabric_outstanding != 0)
      fail("writes are still outstanding after 400 idle cycles");

    #(core_period * real'($urandom_range(90, 10)) / 100.0);
    note($sformatf("assert rst_core_n on an idle core with %0d dirty lines", model.dirty_lines()));
    rst_core_n = 1'b0;
    idle(int'($urandom_range(6, 2)));
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    note("release rst_core_n");
    wait_ready(2000, waited);
    note($sformatf("tex_ready rose %0d cycles after the release", waited));
    check_walk(waited);

    note("traffic after the reset, and a flush that must write none of the lost lines");
    @(posedge clk_core);
    set_all_bases(0);
    for (int t = 0; t < 60; t++)
      send(stimulus.random_beat(4, 100));
    flush();
    wait_flush();
  endtask

  task automatic run_reset_core();
    set_all_bases(0);
    stimulus.wander_hot_spots(4);
    for (int t = 0; t < 100; t++)
      send(stimulus.random_beat(4, 100));
    reset_core_in_traffic(0.4, int'($urandom_range(12, 3)), 0, 0);
    reset_core_in_traffic(0.05, 20, 1, 1);
    for (int k = 0; k < 3; k++)
      reset_core_while_draining();
    for (int t = 0; t < 80; t++)
      send(stimulus.random_beat(4, 100));
    reset_idle_core();
    final_check();
  endtask

  // Error responses, then a reset of clk_fab alone in traffic, in which the core keeps its counts
  // A bank that waits to evict stalls no window that names only other banks (interface, Stream input). The fabric is
  // held in reset, so that the queue takes no line: bank 6 gets a line, a second line of the same index that evicts it,
  // and two more lines that wait in its FIFO, which is then full. Beats of two lines in bank 0 follow, and must go on at
  // bank 0's pace while bank 6 waits. The lane weights keep every sample on its fine line (lerp 0), so that no beat
  // names a coarse line, and small (1 to 8), so that no counter of bank 0 saturates and needs a copy written; the flush
  // ahead of it leaves every bank clean, so that only bank 6 evicts.
  task automatic blocked_bank();
    int start;
    int cycles;
    beat_t beat;
    note("flush, then hold the fabric in reset with the core running");
    set_fabric(100, 100, 1, 8);
    flush();
    wait_flush();
    idle(50);
    @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b0;
    repeat (20) @(posedge clk_fab);
    note("bank 6: four lines of one index and four tags, the second evicting the first");
    for (int k = 0; k < 4; k++) begin
      send(stimulus.line_beat(0, 1, stimulus.size_code_of[0], 2 + 32 * k, 5, 0, 10 + k));
      idle(10);
    end
    note("40 beats of two lines in bank 0 while bank 6 waits");
    start = send_cycles;
    for (int t = 0; t < 40; t++) begin
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.lane_at(0, 0, stimulus.size_code_of[0], (i < 4) ? 4 : 8, 6, i % 4,
                                                            0, int'($urandom_range(8, 1))));
      send(beat);
    end
    cycles = send_cycles - start;
    if (cycles > 400)
      fail($sformatf("40 beats that name only bank 0 took %0d cycles while bank 6 waited to evict", cycles));
    else
      note($sformatf("40 beats that name only bank 0 took %0d cycles while bank 6 waited to evict", cycles));
    @(posedge clk_fab);
    #0.3;
    rst_fab_n = 1'b1;
    note("release rst_fab_n");
    for (int t = 0; t < 40; t++)
      send(stimulus.random_beat(4, 100));
  endtask

  task automatic run_reset_fab();
    realtime release_ns;
    fabric_errors();

    // ask for one more error, so that axi_error is freshly set when the reset comes
    set_fabric(70, 70, 30, 90);
    set_all_bases(0);
    stimulus.wander_hot_spots(4);
    errors_wanted = 3;
    for (int t = 0; t < 120; t++)
      send(stimulus.random_beat(4, 100));
    if (!axi_error)
      fail("axi_error did not rise after an error response");

    fork
      begin
        for (int t = 0; t < 300; t++) begin
          if (t % 2 == 0)
            send(stimulus.conflict_beat(int'($urandom_range(3)), int'($urandom_range(15)), int'($urandom_range(255)),
                                        int'($urandom_range(255)), 3, int'($urandom_range(255, 1))));
          else
            send(stimulus.random_beat(4, 100));
        end
      end
      begin
        // assert the reset at a random point of a fabric cycle that offers an address, with writes outstanding
        repeat (100) @(posedge clk_fab);
        while (fabric_outstanding < 4 || !axi_awvalid || axi_awready)
          @(posedge clk_fab);
        #(0.2 + 0.8 * real'($urandom_range(100)) / 100.0);
        note($sformatf("assert rst_fab_n with an address on offer and %0d writes outstanding", fabric_outstanding));
        rst_fab_n = 1'b0;
        repeat (int'($urandom_range(16, 6))) @(posedge clk_fab);
        set_fabric(100, 100, 20, 60);
        #0.3;
        if (axi_error)
          fail("axi_error is still high at the end of rst_fab_n");
        first_address_ns = -1.0;
        release_ns = $realtime;
        rst_fab_n = 1'b1;
        note("release rst_fab_n with awready and wready high from the first cycle");
      end
    join
    while (first_address_ns < 0.0)
      @(posedge clk_fab);
    note($sformatf("first address handshake %0.3f ns after the release", first_address_ns - release_ns));
    for (int t = 0; t < 100; t++)
      send(stimulus.random_beat(4, 100));
    blocked_bank();
    final_check();
  endtask

  // Cases worked through in the design review
  task automatic run_review();
    beat_t beats[$];
    int cycles;
    set_fabric(100, 100, 2, 6);
    set_all_bases(0);

    note("line (0, 0) at mip 0 of maps 0 and 1, and at mips 0 and 2 of map 2");
    for (int t = 0; t < 20; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.lane_at((i < 2) ? 0 : (i < 4) ? 1 : 2, (i < 6) ? 0 : 2, 0, 0, 0,
                                                            int'($urandom_range(3)), 0, 100));
      send(beat);
    end
    flush();
    wait_flush();
    if (model.evictions != 0)
      fail("the model expected evictions among lines that must not conflict");

    note("an allocation followed at once by a second update of the same line");
    send(stimulus.line_beat(0, 0, 0, 9, 9, 0, 60));
    send(stimulus.line_beat(0, 0, 0, 9, 9, 0, 100));
    send(stimulus.line_beat(0, 0, 0, 9 + 32, 9, 0, 7));
    send(stimulus.line_beat(0, 0, 0, 9, 9, 0, 11));

    note("a clean line replaced without a write, then updated again");
    for (int t = 0; t < 3; t++)
      send(stimulus.quadrant_beat(0, 0, 0, 3, 1, 0, 0, 255));
    send(stimulus.line_beat(0, 0, 0, 3 + 64, 1, 0, 50));
    send(stimulus.line_beat(0, 0, 0, 3, 1, 0, 20));
    send(stimulus.line_beat(0, 0, 0, 3 + 64, 1, 0, 30));
    flush();
    wait_flush();

    note("one line in consecutive beats over the map's first 32 x 32 texels");
    idle(64);
    beats.delete();
    for (int t = 0; t < 200; t++)
      beats.push_back(stimulus.line_beat(0, 0, 0, 0, 0, int'($urandom_range(255)), int'($urandom_range(4, 1))));
    // At a window of 4 a line named by both halves of a beat reaches its bank twice, and the beat may take two cycles.
    expect_no_stall("one line a beat", beats, COALESCE_WINDOW != 4, cycles);

    note("lanes at mips 2 and 3 naming one mip-3 line");
    idle(64);
    beats.delete();
    for (int t = 0; t < 200; t++) begin
      beat_t beat;
      beat = stimulus.empty_beat();
      // keep both weights of every lane above zero, so that the mip-3 line comes from both levels in every beat
      // put both mips in each half of the beat, so that a window of 4 also sees the line from both levels
      // Keep the area at 2 or 3, so that quadrant 1 of the mip-3 line gains at most 16 a beat and never saturates.
      for (int i = 0; i < 8; i++) begin
        if (i % 4 < 2)
          beat = stimulus.with_lane(beat, i, stimulus.make_lane(1, 32 + i, 1 + i, 2, int'($urandom_range(191, 64)),
                                                                int'($urandom_range(3, 2))));
        else
          beat = stimulus.with_lane(beat, i, stimulus.make_lane(1, 16 + i, i, 3, int'($urandom_range(191, 64)),
                                                                int'($urandom_range(3, 2))));
      end
      beats.push_back(beat);
    end
    expect_no_stall("two networks, one line", beats, COALESCE_WINDOW != 4, cycles);
    // a window of 16 pairs the beats, so it merges once for two beats
    idle(4);
    if (model.merged_updates < ((COALESCE_WINDOW == 16) ? 100 : 200))
      fail("the model saw fewer merged updates than the segment should make");

    // Move the line every second beat through mips 0 and 1, so that the fine and coarse lines reach all eight banks
    // and each bank takes a new line at most every second cycle.
    note("two neighbouring quads of one line at both levels, a new line every second beat");
    idle(64);
    beats.delete();
    for (int t = 0; t < 128; t++) begin
      beat_t beat;
      int step;
      int mip;
      int lx;
      int ly;
      int x;
      int y;
      int gap;
      step = t / 2;
      mip = step % 2;
      lx = (step / 2) % 4;
      ly = (step / 8) % 4;
      x = 32 * lx + 2 * int'($urandom_range(12));
      y = 32 * ly + int'($urandom_range(30));
      gap = 2 + int'($urandom_range(4));
      beat = stimulus.empty_beat();
      for (int i = 0; i < 8; i++)
        beat = stimulus.with_lane(beat, i, stimulus.make_lane(2, x + (i / 4) * gap + i % 2,
                                                              y + (i % 4) / 2, mip, int'($urandom_range(191, 64)),
                                                              int'($urandom_range(8, 2))));
      beats.push_back(beat);
    end
    expect_no_stall("two quads of one line", beats, COALESCE_WINDOW != 4, cycles);

    note("one line written twice while its first write is outstanding");
    set_fabric(100, 100, 150, 200);
    for (int t = 0; t < 12; t++)
      send(stimulus.line_beat(3, 0, 0, 7 + 32 * (t % 2), 7, 0, int'($urandom_range(255, 1))));
    for (int t = 0; t < 3; t++) begin
      for (int k = 0; k < 3; k++)
        send(stimulus.quadrant_beat(3, 1, 0, 5, 5, 0, 0, 255));
      advance_epoch();
    end
    idle(100);
    if (rewrites_in_flight == 0)
      fail("no line was written while an earlier write to it was outstanding");
    final_check();
  endtask

  // Window of 16 after evictions

  // Lane on the line of map 0 with bank b, index j and tag variant t, at region size 16
  // Bits {mip[0], ly[0], lx[0]} select the bank, {ly[4:1], lx[4:1]} the index, and lx[5] is a tag bit.
  function automatic lane_t stream16_lane(int b, int j, int t, int quadrant);
    int lx;
    int ly;
    lx = 2 * (j % 16) + b % 2 + 32 * t;
    ly = 2 * (j / 16) + (b / 2) % 2;
    return stimulus.lane_at(0, b / 4, 0, lx, ly, quadrant, 0, 1);
  endfunction

  // Make a line of tag variant 0 resident at every index of the given banks, one beat a line, and let the stream go
  // quiet
  task automatic stream16_fill(int first_bank, int banks);
    int high;
    int waited;
    for (int j = 0; j < WORDS; j++) begin
      for (int b = first_bank; b < first_bank + banks; b++) begin
        beat_t beat;
        beat = stimulus.with_lane(stimulus.empty_beat(), (j + b) % 8, stream16_lane(b, j, 0, j % 4));
        send(beat);
      end
    end

    // wait for 300 cycles of tex_ready
    high = 0;
    waited = 0;
    while (high < 300) begin
      @(posedge clk_core);
      high = tex_ready ? high + 1 : 0;
      waited++;
      if (waited > 20000)
        abort("tex_ready did not stay high for 300 cycles after the fill");
    end
  endtask

  // Offer a plan with tex_valid held high, check that its last beats are taken one a cycle, and report each part
  // The second part holds the evictions and the third is measured.
  task automatic stream16_measure(string name, beat_t plan[$], int parts[$]);
    int done[$];
    int start;
    int evictions;
    int last;
    int cycles;
    evictions = model.evictions;
    start = send_cycles;
    foreach (plan[k]) begin
      send(plan[k]);
      done.push_back(send_cycles - start);
    end
    evictions = model.evictions - evictions;

    // cycles of each part
    for (int p = 0; p < parts.size(); p++) begin
      int first;
      int next;
      first = parts[p];
      next = (p + 1 < parts.size()) ? parts[p + 1] : plan.size();
      cycles = done[next - 1] - ((first == 0) ? 0 : done[first - 1]);
      note($sformatf("%s: beats %0d to %0d took %0d cycles, %0d from the first transfer to the last", name, first,
                     next - 1, cycles, done[next - 1] - done[first] + 1));

      // The evictions must stall the stream, or the last part does not follow a stall
      if (p == 1 && cycles == next - first)
        fail($sformatf("%s: beats %0d to %0d were not stalled by the evictions", name, first, next - 1));
    end

    last = plan.size() - parts[parts.size() - 1];
    $display("RESULT %s %0d beats %0d cycles %0d evictions", name, last, cycles, evictions);
    if (evictions != 2)
      fail($sformatf("%s: the plan made %0d evictions where 2 were planned", name, evictions));
    if (cycles != last)
      fail($sformatf("%s: the last %0d beats took %0d cycles, expected one a cycle", name, last, cycles));
  endtask

  // After a stall the stream input must pair beats into windows again without a bubble. Two streams are held at one
  // beat a cycle through two evictions each, and the beats after them must be taken one a cycle again.
  task automatic run_stream16();
    beat_t plan[$];
    int tag[BANKS][WORDS];
    if (COALESCE_WINDOW != 16)
      abort($sformatf("stream16 needs the bench and the design built with COALESCE_WINDOW at 16, not %0d",
                      COALESCE_WINDOW));
    set_fabric(100, 100, 1, 4);

    // One lane on bank 0 in every even beat, the next index each time. Beat 200 names another tag in the slot of
    // beat 202, which evicts the resident line there, and beat 202 evicts it in turn.
    note("one bank: make the 256 lines of bank 0 resident");
    stream16_fill(0, 1);
    note("one bank: 600 beats back to back, evictions at beats 200 and 202");
    plan.delete();
    for (int t = 0; t < 600; t++) begin
      beat_t beat;
      int k;
      k = t / 2;
      beat = stimulus.empty_beat();
      if (t == 200)
        beat = stimulus.with_lane(beat, k % 8, stream16_lane(0, 101, 1, k % 4));
      else if (t % 2 == 0)
        beat = stimulus.with_lane(beat, k % 8, stream16_lane(0, k % WORDS, 0, k % 4));
      plan.push_back(beat);
    end
    stream16_measure("one_bank", plan, '{0, 200, 300});
    flush();
    wait_flush();

    // Four lines a beat, banks 0 to 3 in even beats and banks 4 to 7 in odd beats, each on the index of its window.
    // Beats 400 and 401 name another tag in the slots of banks 0 and 4, and later windows name the new lines there, so
    // that no other beat evicts.
    note("eight banks: make the 2048 lines resident");
    stream16_fill(0, BANKS);
    note("eight banks: 1200 beats back to back, evictions at beats 400 and 401");
    foreach (tag[b, j])
      tag[b][j] = 0;
    plan.delete();
    for (int t = 0; t < 1200; t++) begin
      beat_t beat;
      int j;
      j = (t / 2) % WORDS;
      beat = stimulus.empty_beat();
      for (int i = 0; i < 4; i++) begin
        int b;
        b = 4 * (t % 2) + i;
        if ((t == 400 && b == 0) || (t == 401 && b == 4))
          tag[b][j] = 1;
        beat = stimulus.with_lane(beat, 2 * i, stream16_lane(b, j, tag[b][j], 0));
        beat = stimulus.with_lane(beat, 2 * i + 1, stream16_lane(b, j, tag[b][j], 3));
      end
      plan.push_back(beat);
    end
    stream16_measure("eight_banks", plan, '{0, 400, 600});
    final_check();
  endtask

  // Main sequence

  initial begin
    int waited;
    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model = new(COALESCE_WINDOW);
    board = new();
    stimulus = new();
    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, core_period));

    // release both resets with both clocks running
    idle(10);
    #0.3;
    rst_fab_n = 1'b1;
    #0.4;
    rst_core_n = 1'b1;
    wait_ready(2000, waited);
    note($sformatf("tex_ready rose %0d cycles after reset", waited));
    check_walk(waited);
    @(posedge clk_core);

    case (test)
      "workload": run_workload();
      "workload_split": run_workload_split();
      "random": run_random();
      "conflicts": run_conflicts();
      "saturation": run_saturation();
      "epoch": run_epoch();
      "flush": run_flush();
      "reconfig": run_reconfig();
      "mip15": run_mip15();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "review": run_review();
      "stream16": run_stream16();
      default: fail($sformatf("unknown test %s", test));
    endcase
    -> stop_run;
  end

endmodule
