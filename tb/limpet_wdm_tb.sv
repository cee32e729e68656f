module limpet_wdm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lw_pkg::*;
  import lw_tb_model::*;

  localparam bit [31:0] ID_VALUE = 32'h4C570001;
  localparam int LATENCY_LIMIT = 28 + 64 / LANES;
  localparam int SYMBOL_CYCLES = 24576;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;
  localparam int AXI_TIMEOUT = 2000;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL_STATUS = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h014;
  localparam bit [11:0] REG_FINGERS = 12'h020;
  localparam bit [11:0] REG_RECORDS = 12'h024;
  localparam bit [11:0] REG_FRAMING = 12'h028;
  localparam bit [11:0] REG_DISABLED = 12'h02C;
  localparam bit [11:0] REG_CAPTURE = 12'h030;

  typedef struct {
    record_t record;
    record_t alternate;
    bit has_alternate;
    int last_beat_cycle;
  } expect_t;

  // ports
  logic clk = 0;
  logic ctrl_clk = 0;
  logic rst_n = 0;
  logic ctrl_rst_n = 0;
  logic dsp_valid = 0;
  logic dsp_ready;
  logic dsp_last = 0;
  logic [31:0] dsp_chip_i = 0;
  logic [31:0] dsp_chip_q = 0;
  logic [USER_BITS-1:0] dsp_user = 0;
  logic [FINGER_BITS-1:0] dsp_finger = 0;
  logic dsp_parity = 0;
  logic sm_valid;
  logic sm_ready = 0;
  logic [USER_BITS-1:0] sm_user;
  logic [INDEX_BITS-1:0] sm_index;
  logic [ENERGY_BITS-1:0] sm_peak;
  logic [METRICS*METRIC_BITS-1:0] sm_soft;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [ADDR_BITS-1:0] s_axi_awaddr = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [DATA_BITS-1:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [ADDR_BITS-1:0] s_axi_araddr = 0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [DATA_BITS-1:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [15:0] scan_out;

  limpet_wdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .dsp_valid     (dsp_valid),
    .dsp_ready     (dsp_ready),
    .dsp_last      (dsp_last),
    .dsp_chip_i    (dsp_chip_i),
    .dsp_chip_q    (dsp_chip_q),
    .dsp_user      (dsp_user),
    .dsp_finger    (dsp_finger),
    .dsp_parity    (dsp_parity),
    .sm_valid      (sm_valid),
    .sm_ready      (sm_ready),
    .sm_user       (sm_user),
    .sm_index      (sm_index),
    .sm_peak       (sm_peak),
    .sm_soft       (sm_soft),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // run settings
  real period_ns = 8.477;
  string test_name = "workload";
  int seed = 1;

  // outcome
  int cycle = 0;
  int errors = 0;
  string first_error = "";

  // reference model and scoreboard
  wdm_model model = new();
  expect_t expect_queue [$];
  expect_t optional_queue [$];
  int records_seen = 0;
  bit head_valid_seen = 0;
  bit measure_latency = 0;
  int latency_worst = 0;
  int latency_count = 0;

  // ingress tracker
  bit discarding = 0;
  bit padding = 0;
  int beat_count = 0;
  lookup_t finger_tag;
  chips_t finger_i;
  chips_t finger_q;
  bit prev_accepted = 0;
  int finals_held = 0;
  int fingers_tracked = 0;

  // finger rate
  bit rate_check = 0;
  bit valid_held = 0;
  bit first_seen = 0;
  int last_first_cycle = 0;
  longint interval_sum = 0;
  int interval_count = 0;

  // reset ages, in edges of each clock
  int core_reset_age = 0;
  bit reset_acted = 0;
  int core_release_age = 0;
  int ctrl_reset_age = 0;
  int ctrl_release_age = 0;
  bit ctrl_released = 0;

  // write racing an admission of the same user
  bit race_armed = 0;
  bit race_live = 0;
  int race_user = 0;
  bit [31:0] race_data = 0;
  bit [3:0] race_strobe = 0;
  wdm_model race_model;
  lookup_t race_tag;
  int race_outcomes [$];

  // deinterleaver
  int ready_percent = 100;
  bit ready_hold_low = 0;

  // despreader
  int gap_percent = 0;
  int symbol_code [USERS];
  int symbol_level [USERS];

  // monitor history
  bit prev_sm_valid = 0;
  bit prev_sm_ready = 0;
  logic [USER_BITS+INDEX_BITS+ENERGY_BITS+METRICS*METRIC_BITS-1:0] prev_sm_data = 0;
  bit prev_bvalid = 0;
  bit prev_bready = 0;
  logic [1:0] prev_bresp = 0;
  bit prev_rvalid = 0;
  bit prev_rready = 0;
  logic [33:0] prev_rpayload = 0;

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic bit [11:0] user_address(int user);
    return 12'h200 + 12'(4 * user);
  endfunction

  // clocks with rising edges aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int target);
    if (cycle > target)
      fail($sformatf("schedule fell behind: cycle %0d is past %0d", cycle, target));
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic align_ctrl();
    @(posedge ctrl_clk);
  endtask

  // the sampled record on the sm_ port
  function automatic record_t port_record();
    record_t record;
    record.user = sm_user;
    record.index = sm_index;
    record.peak = sm_peak;
    for (int b = 0; b < METRICS; b++)
      record.metric[b] = int'(signed'(sm_soft[METRIC_BITS*b +: METRIC_BITS]));
    return record;
  endfunction

  // core reset seen at the port
  // The model restarts. Records already in flight may still leave in the two cycles before the synchronized reset, so they become optional.
  function automatic void on_core_reset();
    model.core_reset();
    while (expect_queue.size() > 0)
      optional_queue.push_back(expect_queue.pop_front());
    discarding = 1;
    padding = 0;
    beat_count = 0;
    finals_held = 0;
    race_live = 0;
    head_valid_seen = 0;
    valid_held = 0;
  endfunction

  function automatic void finish_finger(bit malformed);
    bit due;
    expect_t item;
    due = model.complete(finger_tag, finger_i, finger_q, malformed);
    fingers_tracked++;
    if (race_live) begin
      bit other_due = race_model.complete(race_tag, finger_i, finger_q, malformed);
      race_live = 0;
      if (other_due != due)
        fail("racing write case gives a record in one order only");
      if (other_due && due) begin
        item.alternate = race_model.outbox.pop_front();
        item.has_alternate = 1;
      end
    end
    if (due) begin
      item.record = model.outbox.pop_front();
      item.last_beat_cycle = cycle;
      expect_queue.push_back(item);
    end
  endfunction

  function automatic void track_beat();
    int base = CHIPS_PER_BEAT * beat_count;
    if (discarding) begin
      if (dsp_last)
        discarding = 0;
      return;
    end

    if (beat_count == 0) begin
      if (finals_held > RECORD_DEPTH - 1)
        fail($sformatf("finger accepted while %0d records are held or due", finals_held));
      if (race_armed && dsp_user == race_user) begin
        race_model = model.copy();
        race_model.write_user(race_user, race_data, race_strobe);
        race_tag = race_model.admit(dsp_user, dsp_finger, dsp_parity);
        race_armed = 0;
        race_live = 1;
      end
      finger_tag = model.admit(dsp_user, dsp_finger, dsp_parity);
      if (finger_tag.pass && finger_tag.last)
        finals_held++;
      padding = 0;
      if (first_seen && valid_held) begin
        interval_sum += cycle - last_first_cycle;
        interval_count++;
        if (rate_check && cycle - last_first_cycle != SLOTS)
          fail($sformatf("finger took %0d cycles after the one before, expected %0d", cycle - last_first_cycle, SLOTS));
      end
      first_seen = 1;
      valid_held = 1;
      last_first_cycle = cycle;
    end

    for (int j = 0; j < CHIPS_PER_BEAT; j++) begin
      finger_i[base + j] = byte'(dsp_chip_i[CHIP_BITS*j +: CHIP_BITS]);
      finger_q[base + j] = byte'(dsp_chip_q[CHIP_BITS*j +: CHIP_BITS]);
    end

    if (dsp_last && beat_count < BEATS - 1) begin
      finish_finger(1);
      padding = 1;
      beat_count = 0;
    end else if (beat_count == BEATS - 1) begin
      finish_finger(!dsp_last);
      if (!dsp_last)
        discarding = 1;
      beat_count = 0;
    end else begin
      beat_count++;
    end
  endfunction

  function automatic void check_record();
    record_t seen = port_record();
    expect_t head;
    if (!rst_n) begin
      if (optional_queue.size() == 0) begin
        fail($sformatf("record during core reset with none in flight: %s", show_record(seen)));
      end else begin
        head = optional_queue.pop_front();
        if (!same_record(seen, head.record) && !(head.has_alternate && same_record(seen, head.alternate)))
          fail($sformatf("record during core reset %s, expected %s", show_record(seen), show_record(head.record)));
      end
      return;
    end

    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected record %s", show_record(seen)));
      return;
    end
    head = expect_queue.pop_front();
    head_valid_seen = 0;
    records_seen++;
    model.records = (model.records + 1) % 65536;
    finals_held--;
    if (same_record(seen, head.record)) begin
      if (head.has_alternate)
        race_outcomes.push_back(same_record(seen, head.alternate) ? 1 : 0);
    end else if (head.has_alternate && same_record(seen, head.alternate)) begin
      race_outcomes.push_back(1);
    end else begin
      fail($sformatf("record %s, expected %s", show_record(seen), show_record(head.record)));
    end
  endfunction

  // core-side monitor
  always @(posedge clk) begin
    bit accepted;
    bit reset_window;
    int latency;
    logic [USER_BITS+INDEX_BITS+ENERGY_BITS+METRICS*METRIC_BITS-1:0] sm_data;
    cycle++;

    if (!rst_n) begin
      if (core_reset_age == 0)
        on_core_reset();
      core_reset_age++;
      core_release_age = 0;
    end else begin
      if (core_reset_age > 0) begin
        optional_queue.delete();
        core_reset_age = 0;
      end
      core_release_age++;
    end
    reset_window = !rst_n || core_release_age <= 2;

    // outputs mean nothing until the synchronized reset has reached the core once
    if (!rst_n && core_reset_age >= 3)
      reset_acted = 1;

    // outputs held low in reset
    if ((!rst_n && core_reset_age >= 3) || (rst_n && core_release_age <= 2)) begin
      if (dsp_ready)
        fail("dsp_ready high while the core is in reset");
      if (sm_valid)
        fail("sm_valid high while the core is in reset");
    end

    // ready inside a finger and while discarding
    if (!reset_window) begin
      if (!discarding && !padding && beat_count != 0 && !dsp_ready && !(LANES == 2 && prev_accepted))
        fail($sformatf("dsp_ready low inside a finger at beat %0d", beat_count));
      if (discarding && core_release_age > 4 && !dsp_ready && !(LANES == 2 && prev_accepted))
        fail("dsp_ready low while discarding");
    end

    // despreader beats
    if (!dsp_valid)
      valid_held = 0;
    accepted = dsp_valid && dsp_ready;
    if (accepted && rst_n)
      track_beat();
    prev_accepted = accepted;

    // soft-metric records
    sm_data = {sm_user, sm_index, sm_peak, sm_soft};
    if (!reset_window && core_release_age > 3) begin
      if (prev_sm_valid && !prev_sm_ready && (!sm_valid || sm_data != prev_sm_data))
        fail("sm_ record dropped or changed before it was taken");
      if (!sm_valid && sm_data != prev_sm_data)
        fail("sm_ data changed while sm_valid is low");
    end
    if (sm_valid && rst_n && !head_valid_seen && expect_queue.size() > 0) begin
      latency = cycle - expect_queue[0].last_beat_cycle;
      head_valid_seen = 1;
      if (measure_latency) begin
        latency_count++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("record for user %0d came %0d cycles after the last beat, limit %0d",
                         expect_queue[0].record.user, latency, LATENCY_LIMIT));
      end
    end
    if (sm_valid && sm_ready && reset_acted)
      check_record();
    if (sm_valid && !sm_ready && rst_n && !reset_window && expect_queue.size() == 0 && optional_queue.size() == 0)
      fail("sm_valid with no record due");
    prev_sm_valid = sm_valid;
    prev_sm_ready = sm_ready;
    prev_sm_data = sm_data;
  end

  // after the power-up reset the ready and valid outputs fall with ctrl_rst_n, so they
  // are checked between edges, where the reset pin never changes
  always @(negedge clk) begin
    if (!ctrl_rst_n && ctrl_released)
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response high while the control reset is asserted");
  end

  // control-side monitor
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_reset_age++;
      ctrl_release_age = 0;
    end else begin
      ctrl_reset_age = 0;
      ctrl_release_age++;
      ctrl_released = 1;
    end

    if (!ctrl_rst_n && ctrl_reset_age >= 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI ready or response high while the control reset is asserted");
    end

    if (ctrl_rst_n && ctrl_release_age > 1) begin
      if (prev_bvalid && !prev_bready && (!s_axi_bvalid || s_axi_bresp != prev_bresp))
        fail("write response dropped or changed before bready");
      if (prev_rvalid && !prev_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != prev_rpayload))
        fail("read response dropped or changed before rready");
      if (((s_axi_bvalid && !s_axi_bready) || (s_axi_rvalid && !s_axi_rready))
          && ((s_axi_arvalid && s_axi_arready) || (s_axi_awvalid && s_axi_awready)))
        fail("new access taken while a response waits");
    end
    prev_bvalid = s_axi_bvalid;
    prev_bready = s_axi_bready;
    prev_bresp = s_axi_bresp;
    prev_rvalid = s_axi_rvalid;
    prev_rready = s_axi_rready;
    prev_rpayload = {s_axi_rresp, s_axi_rdata};
  end

  // deinterleaver
  always @(posedge clk) begin
    if (ready_hold_low)
      sm_ready <= 0;
    else
      sm_ready <= ($urandom_range(99) < ready_percent);
  end

  function automatic void new_symbol_codes();
    for (int u = 0; u < USERS; u++) begin
      symbol_code[u] = $urandom_range(0, CHIPS - 1);
      symbol_level[u] = $urandom_range(15, 60);
    end
  endfunction

  function automatic finger_t symbol_finger(int user, int index, bit parity);
    return finger_maker::coded(user, (4 * user + index) % 512, parity, symbol_code[user], symbol_level[user]);
  endfunction

  // despreader driver
  // Callers queue fingers and one process drives them. Inputs change 1 ps after an edge to keep clear of the sampling edge.
  finger_t finger_queue [$];
  int fingers_queued = 0;
  int fingers_driven = 0;

  task automatic send_finger(finger_t finger);
    int ticket = fingers_queued++;
    finger_queue.push_back(finger);
    wait (fingers_driven > ticket);
  endtask

  initial begin
    finger_t finger;
    forever begin
      if (finger_queue.size() == 0) begin
        dsp_valid = 0;
        dsp_last = 0;
        wait (finger_queue.size() > 0);
        #1ps;
      end
      finger = finger_queue.pop_front();
      for (int beat = 0; beat < finger.beats; beat++) begin
        if (beat == finger.pause_at && finger.pause_cycles > 0) begin
          dsp_valid = 0;
          repeat (finger.pause_cycles) @(posedge clk);
          #1ps;
        end else if (beat > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
          dsp_valid = 0;
          repeat ($urandom_range(1, 3)) @(posedge clk);
          #1ps;
        end
        dsp_valid = 1;
        dsp_last = (beat == finger.beats - 1);
        dsp_user = finger.user;
        dsp_finger = finger.finger;
        dsp_parity = finger.parity;
        for (int j = 0; j < CHIPS_PER_BEAT; j++) begin
          dsp_chip_i[CHIP_BITS*j +: CHIP_BITS] = (beat < BEATS) ? finger.chip_i[CHIPS_PER_BEAT*beat + j] : 8'($urandom);
          dsp_chip_q[CHIP_BITS*j +: CHIP_BITS] = (beat < BEATS) ? finger.chip_q[CHIPS_PER_BEAT*beat + j] : 8'($urandom);
        end
        do
          @(posedge clk);
        while (!dsp_ready);
        if (beat == finger.beats - 1)
          fingers_driven++;
        #1ps;
      end
    end
  end

  // after every core reset the ingress drops beats up to the next dsp_last, so one beat ends that state
  task automatic flush_discard();
    finger_t finger = finger_maker::plain(0, 0, 0);
    finger.beats = 1;
    send_finger(finger);
  endtask

  // AXI4-Lite master: one process per direction, so a write and a read can wait together
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    int response_delay;
  } axi_request_t;

  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  int writes_queued = 0;
  int writes_done = 0;
  int reads_queued = 0;
  int reads_done = 0;
  int write_result [int];
  int read_result [int];
  bit [31:0] read_value [int];

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, output int response,
                           input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int ticket = writes_queued++;
    write_queue.push_back('{address, data, strobe, aw_delay, w_delay, b_delay});
    wait (writes_done > ticket);
    response = write_result[ticket];
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output int response, input int r_delay = 0);
    int ticket = reads_queued++;
    read_queue.push_back('{address, 0, 0, 0, 0, r_delay});
    wait (reads_done > ticket);
    response = read_result[ticket];
    data = read_value[ticket];
  endtask

  initial begin
    axi_request_t request;
    int step;
    int waited;
    bit address_taken;
    bit data_taken;
    int response;
    forever begin
      wait (write_queue.size() > 0);
      #1ps;
      request = write_queue.pop_front();
      response = ABORTED;
      address_taken = 0;
      data_taken = 0;
      step = 0;
      s_axi_awaddr = request.address;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
      s_axi_awvalid = (request.address_delay == 0);
      s_axi_wvalid = (request.data_delay == 0);
      while (!(address_taken && data_taken) && ctrl_rst_n && step < AXI_TIMEOUT) begin
        @(posedge ctrl_clk);
        if (s_axi_awvalid && s_axi_awready)
          address_taken = 1;
        if (s_axi_wvalid && s_axi_wready)
          data_taken = 1;
        step++;
        #1ps;
        s_axi_awvalid = !address_taken && step >= request.address_delay;
        s_axi_wvalid = !data_taken && step >= request.data_delay;
      end
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      if (ctrl_rst_n && !(address_taken && data_taken))
        fail($sformatf("write 0x%03h never taken", request.address));

      waited = 0;
      step = 0;
      s_axi_bready = (request.response_delay == 0);
      while (ctrl_rst_n && address_taken && data_taken && response == ABORTED && step < AXI_TIMEOUT) begin
        @(posedge ctrl_clk);
        if (s_axi_bvalid && s_axi_bready)
          response = s_axi_bresp;
        else if (s_axi_bvalid)
          waited++;
        step++;
        #1ps;
        s_axi_bready = (waited >= request.response_delay);
      end
      if (ctrl_rst_n && response == ABORTED)
        fail($sformatf("no write response for 0x%03h", request.address));
      s_axi_bready = 0;
      if (!ctrl_rst_n)
        response = ABORTED;
      write_result[writes_done] = response;
      writes_done++;
    end
  end

  initial begin
    axi_request_t request;
    int step;
    int waited;
    bit address_taken;
    int response;
    bit [31:0] data;
    forever begin
      wait (read_queue.size() > 0);
      #1ps;
      request = read_queue.pop_front();
      response = ABORTED;
      data = 0;
      address_taken = 0;
      s_axi_araddr = request.address;
      s_axi_arvalid = 1;
      step = 0;
      while (!address_taken && ctrl_rst_n && step < AXI_TIMEOUT) begin
        @(posedge ctrl_clk);
        if (s_axi_arvalid && s_axi_arready)
          address_taken = 1;
        step++;
        #1ps;
      end
      s_axi_arvalid = 0;
      if (ctrl_rst_n && !address_taken)
        fail($sformatf("read 0x%03h never taken", request.address));

      waited = 0;
      step = 0;
      s_axi_rready = (request.response_delay == 0);
      while (ctrl_rst_n && address_taken && response == ABORTED && step < AXI_TIMEOUT) begin
        @(posedge ctrl_clk);
        if (s_axi_rvalid && s_axi_rready) begin
          response = s_axi_rresp;
          data = s_axi_rdata;
        end else if (s_axi_rvalid) begin
          waited++;
        end
        step++;
        #1ps;
        s_axi_rready = (waited >= request.response_delay);
      end
      if (ctrl_rst_n && response == ABORTED)
        fail($sformatf("no read response for 0x%03h", request.address));
      s_axi_rready = 0;
      if (!ctrl_rst_n)
        response = ABORTED;
      read_result[reads_done] = response;
      read_value[reads_done] = data;
      reads_done++;
    end
  end

  // register map against the model
  function automatic void model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [11:0] word = {address[11:2], 2'b00};
    if (word >= 12'h200 && word < 12'h400) begin
      model.write_user((word - 12'h200) >> 2, data, strobe);
    end else if (word == REG_CONTROL) begin
      if (strobe[0])
        model.enable = data[0];
      if (strobe[1])
        model.metric_shift = data[11:8];
    end else if (strobe != 0) begin
      case (word)
        REG_FINGERS: model.fingers = 0;
        REG_RECORDS: model.records = 0;
        REG_FRAMING: model.framing_errors = 0;
        REG_DISABLED: model.disabled_fingers = 0;
        REG_CAPTURE: model.capture = 0;
        default: ;
      endcase
    end
  endfunction

  function automatic bit [31:0] model_read(bit [11:0] address);
    bit [11:0] word = {address[11:2], 2'b00};
    if (word >= 12'h200 && word < 12'h400)
      return model.read_user((word - 12'h200) >> 2);
    case (word)
      REG_ID: return ID_VALUE;
      REG_CTRL_STATUS: return {31'b0, !rst_n};
      REG_CONTROL: return {20'b0, 4'(model.metric_shift), 7'b0, model.enable};
      REG_FINGERS: return model.fingers;
      REG_RECORDS: return model.records;
      REG_FRAMING: return model.framing_errors;
      REG_DISABLED: return model.disabled_fingers;
      REG_CAPTURE: return model.capture;
      default: return 0;
    endcase
  endfunction

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int aw_delay = 0,
                           int w_delay = 0, int b_delay = 0);
    int response;
    axi_write(address, data, strobe, response, aw_delay, w_delay, b_delay);
    if (response != OKAY)
      fail($sformatf("write 0x%03h answered %0d", address, response));
    else
      model_write(address, data, strobe);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input int r_delay = 0);
    int response;
    axi_read(address, data, response, r_delay);
    if (response != OKAY)
      fail($sformatf("read 0x%03h answered %0d", address, response));
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] mask = 32'hFFFF_FFFF, int r_delay = 0);
    bit [31:0] data;
    bit [31:0] expected = model_read(address);
    reg_read(address, data, r_delay);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  // accesses that may meet a core reset
  // SLVERR must leave no effect, so the access is repeated until it answers OKAY.
  task automatic reg_write_retry(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    int response;
    for (int attempt = 0; attempt < 20; attempt++) begin
      axi_write(address, data, strobe, response);
      if (response == OKAY) begin
        model_write(address, data, strobe);
        return;
      end
      if (response != SLVERR)
        fail($sformatf("write 0x%03h answered %0d", address, response));
      wait_cycles(4);
    end
    fail($sformatf("write 0x%03h never answered OKAY", address));
  endtask

  task automatic reg_check_retry(bit [11:0] address, bit [31:0] mask = 32'hFFFF_FFFF);
    int response;
    bit [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      axi_read(address, data, response);
      if (response == OKAY) begin
        if ((data & mask) != (model_read(address) & mask))
          fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask,
                         model_read(address) & mask));
        return;
      end
      if (response != SLVERR)
        fail($sformatf("read 0x%03h answered %0d", address, response));
      else if (data != 0)
        fail($sformatf("read 0x%03h answered SLVERR with data 0x%08h", address, data));
      wait_cycles(4);
    end
    fail($sformatf("read 0x%03h never answered OKAY", address));
  endtask

  task automatic set_control(bit enable, int shift);
    reg_write_retry(REG_CONTROL, {20'b0, 4'(shift), 7'b0, enable});
  endtask

  task automatic program_user(int user, int expected, int scale);
    reg_write_retry(user_address(user), {19'b0, 5'(expected), 4'b0, 4'(scale)});
  endtask

  task automatic program_users(int first, int count, int expected);
    for (int u = first; u < first + count; u++)
      program_user(u, expected, 7 + u % 5);
  endtask

  // scales 5 to 10 or their four-bit complements, so each scale bit of each user is set in one run and clear in another
  function automatic int spread_scale(int user, bit complement);
    int scale = 5 + user % 6;
    return complement ? 15 - scale : scale;
  endfunction

  task automatic program_spread(int expected, bit complement);
    for (int u = 0; u < USERS; u++)
      program_user(u, expected, spread_scale(u, complement));
  endtask

  task automatic check_counters();
    reg_check(REG_FINGERS);
    reg_check(REG_RECORDS);
    reg_check(REG_FRAMING);
    reg_check(REG_DISABLED);
    reg_check(REG_CAPTURE);
    reg_check(REG_CONTROL);
  endtask

  task automatic check_idle_status();
    bit [31:0] data;
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS reads 0x%08h with nothing in flight", data));
  endtask

  // wait for every due record, then make sure nothing else comes out
  task automatic drain(int limit = 4000);
    int waited = 0;
    ready_hold_low = 0;
    ready_percent = 100;
    while ((expect_queue.size() > 0 || beat_count != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_queue.size() > 0)
      fail($sformatf("%0d records missing, next %s", expect_queue.size(), show_record(expect_queue[0].record)));
    expect_queue.delete();
    wait_cycles(120);
    if (sm_valid)
      fail("sm_valid high after every record was taken");
  endtask

  task automatic pulse_core_reset(int length = 8);
    rst_n <= 0;
    wait_cycles(length);
    rst_n <= 1;
  endtask

  task automatic pulse_ctrl_reset(int length = 4);
    ctrl_rst_n <= 0;
    repeat (length) @(posedge ctrl_clk);
    ctrl_rst_n <= 1;
  endtask

  // one Walsh symbol of fingers
  task automatic send_symbol(int users [$], int fingers, bit parity, bit finger_major, int idle_between = 0);
    new_symbol_codes();
    if (finger_major) begin
      for (int f = 0; f < fingers; f++)
        foreach (users[i]) begin
          send_finger(symbol_finger(users[i], f, parity));
          wait_cycles(idle_between);
        end
    end else begin
      foreach (users[i])
        for (int f = 0; f < fingers; f++) begin
          send_finger(symbol_finger(users[i], f, parity));
          wait_cycles(idle_between);
        end
    end
  endtask

  function automatic void user_range(ref int users [$], input int first, input int count);
    users.delete();
    for (int u = first; u < first + count; u++)
      users.push_back(u);
  endfunction

  // bursts of four users, finger-major, for the load runs
  task automatic load_symbol(int user_count, int burst_period);
    int start = cycle;
    new_symbol_codes();
    $display("FIGURE load_start_ns %0d", int'($realtime));
    for (int burst = 0; burst < user_count / 4; burst++) begin
      wait_until(start + burst * burst_period);
      for (int f = 0; f < 4; f++)
        for (int u = 4 * burst; u < 4 * burst + 4; u++)
          send_finger(symbol_finger(u, f, 0));
    end
    wait_until(start + SYMBOL_CYCLES);
    $display("FIGURE load_end_ns %0d", int'($realtime));
  endtask

  task automatic test_workload();
    program_spread(4, 0);
    set_control(1, 9);
    load_symbol(USERS, SYMBOL_CYCLES / (USERS / 4));
    drain();
    if (records_seen != USERS)
      fail($sformatf("%0d records from a full symbol, expected %0d", records_seen, USERS));
    check_counters();
    check_idle_status();
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE finger_cycles %0.2f", interval_count > 0 ? real'(interval_sum) / interval_count : 0.0);
    if (interval_count > 0 && real'(interval_sum) / interval_count > SLOTS + 0.01)
      fail($sformatf("mean finger interval %0.2f cycles, expected %0d", real'(interval_sum) / interval_count, SLOTS));
  endtask

  task automatic test_idle();
    program_spread(4, 0);
    set_control(1, 9);
    wait_cycles(16);
    $display("FIGURE load_start_ns %0d", int'($realtime));
    wait_cycles(SYMBOL_CYCLES);
    $display("FIGURE load_end_ns %0d", int'($realtime));
    if (!dsp_ready)
      fail("dsp_ready low while enabled and idle");
    check_idle_status();
    check_counters();
  endtask

  task automatic test_partial();
    program_spread(4, 1);
    set_control(1, 9);
    load_symbol(32, SYMBOL_CYCLES / 8);
    drain();
    if (records_seen != 32)
      fail($sformatf("%0d records from a partial symbol, expected 32", records_seen));
    check_counters();
    check_idle_status();
  endtask

  // final finger, then a chosen follower, then an empty pipeline before the next case
  task automatic latency_case(int user, finger_t follower, bit send_follower);
    send_finger(finger_maker::coded(user, user, 0, $urandom_range(0, 63), 40));
    if (send_follower)
      send_finger(follower);
    drain(600);
  endtask

  task automatic test_latency();
    finger_t follower;
    for (int u = 0; u < 8; u++)
      program_user(u, 1, 9);
    program_user(40, 16, 8);
    program_user(41, 4, 8);
    set_control(1, 6);
    measure_latency = 1;

    // alone, back to back, paused early, paused late, short, gaps
    latency_case(0, follower, 0);
    latency_case(1, finger_maker::coded(40, 80, 0, 7, 30), 1);
    follower = finger_maker::coded(40, 81, 0, 7, 30);
    follower.pause_at = 2;
    follower.pause_cycles = 40;
    latency_case(2, follower, 1);
    follower = finger_maker::coded(40, 82, 0, 7, 30);
    follower.pause_at = 1;
    follower.pause_cycles = 90;
    latency_case(3, follower, 1);
    follower = finger_maker::coded(40, 83, 0, 7, 30);
    follower.pause_at = 9;
    follower.pause_cycles = 60;
    latency_case(4, follower, 1);
    follower = finger_maker::coded(40, 84, 0, 7, 30);
    follower.beats = 6;
    latency_case(5, follower, 1);
    gap_percent = 30;
    latency_case(6, finger_maker::coded(40, 85, 0, 7, 30), 1);
    gap_percent = 0;

    // last of four fingers, followed by a paused finger
    for (int f = 0; f < 3; f++)
      send_finger(finger_maker::coded(41, 164 + f, 0, 12, 30));
    follower = finger_maker::coded(40, 86, 0, 7, 30);
    follower.pause_at = 3;
    follower.pause_cycles = 50;
    send_finger(finger_maker::coded(41, 167, 0, 12, 30));
    send_finger(follower);
    drain(600);

    measure_latency = 0;
    if (latency_count != 8)
      fail($sformatf("latency measured on %0d records, expected 8", latency_count));
    $display("FIGURE latency_cycles %0d", latency_worst);
    check_counters();
  endtask

  task automatic test_finals();
    int users [$];
    program_spread(1, 1);
    set_control(1, 10);
    rate_check = 1;

    // every finger final
    new_symbol_codes();
    for (int u = 0; u < USERS; u++)
      send_finger(symbol_finger(u, 0, 0));
    drain();

    // four fingers each, finger-major, so the last quarter are all finals
    program_users(0, USERS, 4);
    user_range(users, 0, USERS);
    send_symbol(users, 4, 1, 1);
    drain();
    rate_check = 0;
    if (interval_count < 2 * USERS)
      fail($sformatf("only %0d back-to-back finger intervals seen", interval_count));
    if (records_seen != 2 * USERS)
      fail($sformatf("%0d records, expected %0d", records_seen, 2 * USERS));
    check_counters();
  endtask

  task automatic test_backpressure();
    bit [31:0] data;
    for (int u = 0; u < 64; u++)
      program_user(u, 1, 8 + u % 3);
    for (int u = 64; u < USERS; u++)
      program_user(u, 2, 9);
    set_control(1, 8);

    // held low until the input stops at a finger boundary
    ready_hold_low = 1;
    fork
      begin
        new_symbol_codes();
        for (int u = 0; u < 24; u++)
          send_finger(symbol_finger(u, 0, 0));
      end
      begin
        wait_cycles(600);
        reg_read(REG_STATUS, data);
        if (data[2:0] != RECORD_DEPTH || !data[8])
          fail($sformatf("STATUS reads 0x%08h with the record buffer full", data));
        wait_cycles(1500);
        ready_hold_low = 0;
      end
    join
    drain();

    // random and long stretches of sm_ready low
    fork
      begin
        for (int s = 0; s < 3; s++) begin
          new_symbol_codes();
          for (int n = 0; n < 80; n++) begin
            int u = $urandom_range(0, USERS - 1);
            send_finger(symbol_finger(u, n % 4, s[0]));
          end
        end
      end
      begin
        for (int stretch = 0; stretch < 12; stretch++) begin
          ready_hold_low = 1;
          wait_cycles($urandom_range(50, 700));
          ready_hold_low = 0;
          ready_percent = $urandom_range(10, 90);
          wait_cycles($urandom_range(50, 300));
        end
        ready_percent = 100;
      end
    join
    drain();
    check_counters();
  endtask

  // background traffic for the reset runs
  bit traffic_stop = 0;
  int traffic_symbol = 0;

  task automatic reset_traffic();
    int users [$];
    user_range(users, 0, 16);
    while (!traffic_stop) begin
      gap_percent = 10;
      send_symbol(users, 4, traffic_symbol[0], traffic_symbol % 3 == 0);
      traffic_symbol++;
    end
    gap_percent = 0;
  endtask

  task automatic reprogram_after_reset();
    for (int u = 0; u < 16; u++)
      program_user(u, 4, 8 + u % 4);
    program_user(100, 3, 5);
    program_user(101, 1, 9);
    set_control(1, 7);
  endtask

  // a write to a quiet user cut by a control reset lands whole or not at all
  task automatic reconcile_quiet_user(bit [31:0] written);
    int response;
    bit [31:0] data;
    bit [31:0] old_value = model.read_user(100);
    wdm_model updated = model.copy();
    updated.write_user(100, written, 4'hF);
    axi_read(user_address(100), data, response);
    if (response != OKAY) begin
      fail($sformatf("read of user 100 after a control reset answered %0d", response));
    end else if (data == updated.read_user(100)) begin
      model.write_user(100, written, 4'hF);
    end else if (data != old_value) begin
      fail($sformatf("user 100 reads 0x%08h after a cut write, expected 0x%08h or 0x%08h", data, old_value,
                     updated.read_user(100)));
    end
  endtask

  // reset in one cycle of a core-register write (kind 0 control, 1 core, 2 both)
  task automatic reset_in_access(int kind, int offset);
    int response;
    bit [31:0] data;
    bit [31:0] written = {19'b0, 5'($urandom_range(1, 6)), 4'b0, 4'($urandom_range(0, 15))};
    finger_t finger = finger_maker::coded(101, 404, 0, $urandom_range(0, 63), 40);

    align_ctrl();
    fork
      axi_write(user_address(100), written, 4'hF, response);
      begin
        wait_cycles(offset);
        if (kind != 1)
          ctrl_rst_n <= 0;
        if (kind != 0)
          rst_n <= 0;
        wait_cycles(8);
        if (kind != 1)
          @(posedge ctrl_clk);
        ctrl_rst_n <= 1;
        rst_n <= 1;
      end
    join

    // first cycle after the reset: an access and a finger
    fork
      begin
        if (kind == 1 && response == ABORTED)
          fail("write aborted by a core reset alone");
        wait (ctrl_rst_n && rst_n);
        axi_read(REG_ID, data, response);
        if (response != OKAY || data != ID_VALUE)
          fail($sformatf("ID after a reset reads 0x%08h answer %0d", data, response));
      end
      begin
        wait (ctrl_rst_n && rst_n);
        send_finger(finger);
      end
    join

    if (kind == 0) begin
      reconcile_quiet_user(written);
      reg_check(REG_CONTROL);
      reg_check(user_address(100));
    end else begin
      reg_check_retry(user_address(100));
      reg_check_retry(REG_CONTROL);
      reprogram_after_reset();
    end
    drain(800);
  endtask

  // core reset at a chosen cycle of a finger
  task automatic reset_in_finger(int offset);
    program_user(102, 2, 6 + offset % 4);
    set_control(1, 7);
    new_symbol_codes();
    fork
      send_finger(symbol_finger(102, 0, 0));
      begin
        wait_cycles(offset);
        pulse_core_reset();
      end
    join
    wait_cycles(2);
    if (discarding)
      flush_discard();

    program_user(102, 2, 6 + offset % 4);
    program_user(103, 1, 9);
    set_control(1, 7);
    send_finger(symbol_finger(102, 1, 1));
    send_finger(symbol_finger(103, 0, 1));
    send_finger(symbol_finger(102, 2, 1));
    drain(600);
    reg_check(user_address(102));
    check_counters();
  endtask

  task automatic test_resets();
    bit [31:0] data;
    int response;
    bit [31:0] written;
    reprogram_after_reset();

    // core reset alone in mid-traffic, then the records realign by parity
    traffic_stop = 0;
    fork
      reset_traffic();
      begin
        wait_cycles($urandom_range(300, 700));
        @(posedge clk);
        pulse_core_reset();
        reg_check_retry(REG_CONTROL);
        reg_check_retry(user_address(3));
        reprogram_after_reset();
        wait_cycles(1500);
        traffic_stop = 1;
      end
    join
    drain();
    check_counters();

    // control reset alone in mid-traffic, with a write to a quiet user in flight
    traffic_stop = 0;
    fork
      reset_traffic();
      begin
        wait_cycles($urandom_range(300, 700));
        written = {19'b0, 5'd2, 4'b0, 4'd11};
        align_ctrl();
        fork
          axi_write(user_address(100), written, 4'hF, response);
          begin
            wait_cycles($urandom_range(0, 5));
            pulse_ctrl_reset();
          end
        join
        reconcile_quiet_user(written);
        reg_check(REG_CONTROL);
        reg_read(REG_CTRL_STATUS, data);
        if (data != 0)
          fail($sformatf("CTRL_STATUS reads 0x%08h with the core running", data));
        wait_cycles(1200);
        traffic_stop = 1;
      end
    join
    drain();
    check_counters();

    // both together, and a long core reset that the control side can see
    traffic_stop = 0;
    fork
      reset_traffic();
      begin
        wait_cycles($urandom_range(300, 700));
        align_ctrl();
        fork
          pulse_core_reset();
          pulse_ctrl_reset();
        join
        reprogram_after_reset();
        wait_cycles(800);
        rst_n <= 0;
        wait_cycles(40);
        reg_read(REG_CTRL_STATUS, data);
        if (data != 1)
          fail($sformatf("CTRL_STATUS reads 0x%08h during a core reset", data));
        axi_read(REG_CONTROL, data, response);
        if (response != SLVERR || data != 0)
          fail($sformatf("core read during a core reset answered %0d data 0x%08h", response, data));
        axi_write(user_address(5), 32'h0000_0405, 4'hF, response);
        if (response != SLVERR)
          fail($sformatf("core write during a core reset answered %0d", response));
        rst_n <= 1;
        reg_check_retry(user_address(5));
        reprogram_after_reset();
        wait_cycles(1000);
        traffic_stop = 1;
      end
    join
    drain();
    check_counters();

    // each cycle of a core-register access, for each kind of reset
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 16; offset++)
        reset_in_access(kind, offset);

    // reset in each cycle of a finger's first beats
    for (int offset = 0; offset < 10; offset++)
      reset_in_finger(offset);

    // from random states
    for (int trial = 0; trial < 4; trial++) begin
      int kind = $urandom_range(0, 2);
      traffic_stop = 0;
      ready_percent = $urandom_range(30, 100);
      fork
        reset_traffic();
        begin
          wait_cycles($urandom_range(100, 900));
          fork
            begin
              for (int n = 0; n < 6; n++)
                axi_read(12'($urandom_range(0, 12) * 4), data, response);
            end
            begin
              wait_cycles($urandom_range(0, 60));
              if (kind == 0)
                pulse_ctrl_reset();
              else if (kind == 1)
                pulse_core_reset();
              else
                fork
                  pulse_core_reset();
                  pulse_ctrl_reset();
                join
            end
          join
          if (kind != 0)
            reprogram_after_reset();
          wait_cycles(600);
          traffic_stop = 1;
        end
      join
      drain();
      check_counters();
    end
  endtask

  // one scale change racing the admission of an expected-1 user's finger
  task automatic race_case(int user, int delay, int old_scale, int new_scale);
    int response;
    bit [31:0] written = {19'b0, 5'd1, 4'b0, 4'(new_scale)};
    race_user = user;
    race_data = written;
    race_strobe = 4'hF;
    race_armed = 1;
    align_ctrl();
    fork
      axi_write(user_address(user), written, 4'hF, response);
      begin
        wait_cycles(delay);
        send_finger(finger_maker::coded(user, 300, 0, 21, 45));
      end
    join
    if (response != OKAY)
      fail($sformatf("racing write answered %0d", response));
    if (race_armed)
      fail("racing finger was not admitted");
    race_armed = 0;
    model.write_user(user, written, 4'hF);

    // the next finger installs any pending scale, which brings both orders together
    send_finger(finger_maker::coded(user, 301, 0, 22, 45));
    drain(600);
    reg_check(user_address(user));
  endtask

  task automatic check_table();
    for (int u = 0; u < USERS; u++)
      reg_check(user_address(u));
  endtask

  // every entry reads zero after a core reset, whatever it held
  task automatic reset_and_check_table();
    drain();
    pulse_core_reset();
    flush_discard();
    for (int u = 0; u < USERS; u++)
      reg_check_retry(user_address(u));
    check_counters();
  endtask

  // counts of 17, 18, 20 and 24, so every user passes 16 arrivals and each count has a bit that the others lack
  task automatic high_counts();
    for (int u = 0; u < USERS; u++)
      program_user(u, 16 + (1 << (u % 4)), 11 + (u / 4) % 4);
    check_table();

    new_symbol_codes();
    for (int f = 0; f < 24; f++) begin
      for (int u = 0; u < USERS; u++)
        if (f < 16 + (1 << (u % 4)))
          send_finger(symbol_finger(u, f, 1));
      if (f == 17)
        check_table();
    end
    drain();

    // leave every field of every entry non-zero
    for (int u = 0; u < USERS; u++)
      send_finger(symbol_finger(u, 24, 1));
    for (int u = 0; u < USERS; u++)
      program_user(u, 1 + u % 7, 1 + u % 15);
    drain();
    check_table();
  endtask

  task automatic test_table();
    int users [$];
    int scale = 3;
    int outcome_changes = 0;
    program_users(0, 32, 4);
    program_user(50, 4, 9);
    program_user(51, 2, 9);
    set_control(1, 9);

    // writes to other users while traffic runs
    user_range(users, 0, 8);
    fork
      send_symbol(users, 4, 0, 1, 2);
      for (int u = 60; u < 80; u++)
        reg_write(user_address(u), {19'b0, 5'(u % 5), 4'b0, 4'(u % 16)}, 4'(u % 4 + 1));
    join
    drain();
    for (int u = 60; u < 80; u++)
      reg_check(user_address(u));

    // scale and count changes held until the next first finger, arrivals kept
    new_symbol_codes();
    send_finger(symbol_finger(50, 0, 0));
    send_finger(symbol_finger(50, 1, 0));
    fork
      send_finger(symbol_finger(1, 0, 1));
      reg_write(user_address(50), 32'h0000_0302, 4'hF);
    join
    reg_check(user_address(50));
    send_finger(symbol_finger(50, 2, 0));
    send_finger(symbol_finger(50, 3, 0));
    drain();
    reg_check(user_address(50));
    for (int f = 0; f < 3; f++)
      send_finger(symbol_finger(50, f, 1));
    drain();

    // expected count lowered below arrivals
    for (int f = 0; f < 3; f++)
      send_finger(symbol_finger(51, f % 2, 0));
    reg_write(user_address(51), 32'h0000_0100, 4'h2);
    reg_check(user_address(51));
    send_finger(symbol_finger(51, 3, 0));
    send_finger(symbol_finger(51, 0, 1));
    send_finger(symbol_finger(51, 1, 1));
    drain();
    reg_check(user_address(51));

    // expected above sixteen
    program_user(52, 20, 11);
    for (int f = 0; f < 21; f++) begin
      send_finger(finger_maker::coded(52, f, 0, 33, 20));
      if (f == 17)
        reg_check(user_address(52));
    end
    drain();
    reg_check(user_address(52));

    // disable in mid-symbol, fingers dropped, re-enable restarts the user
    new_symbol_codes();
    send_finger(symbol_finger(2, 0, 0));
    send_finger(symbol_finger(2, 1, 0));
    reg_write(user_address(2), 32'h0000_0007, 4'h3);
    reg_check(user_address(2));
    send_finger(symbol_finger(2, 2, 0));
    reg_write(user_address(2), 32'h0000_0408, 4'h2);
    reg_check(user_address(2));
    for (int f = 0; f < 4; f++)
      send_finger(symbol_finger(2, f, 0));
    drain();
    reg_check(user_address(2));
    reg_write(user_address(2), 32'h0000_0000, 4'h2);
    reg_write(user_address(2), 32'h0000_0300, 4'h2);
    for (int f = 0; f < 3; f++)
      send_finger(symbol_finger(2, f, 0));
    drain();
    reg_check(user_address(2));

    // a write and an admission of the same user in the same cycle, swept over the finger's timing
    program_user(90, 1, scale);
    for (int delay = 0; delay < 24; delay++) begin
      int next_scale = (scale == 3) ? 9 : 3;
      race_case(90, delay, scale, next_scale);
      scale = next_scale;
    end
    if (race_outcomes.size() != 24) begin
      fail($sformatf("%0d racing records seen, expected 24", race_outcomes.size()));
    end else begin
      if (race_outcomes[0] != 0)
        fail("finger well ahead of the write took the new scale");
      if (race_outcomes[23] != 1)
        fail("finger well after the write kept the old scale");
      for (int i = 1; i < 24; i++)
        if (race_outcomes[i] != race_outcomes[i-1])
          outcome_changes++;
      if (outcome_changes != 1)
        fail($sformatf("racing write outcome changed %0d times over the sweep", outcome_changes));
    end
    check_counters();

    reset_and_check_table();
    set_control(1, 9);
    high_counts();
    reset_and_check_table();
  endtask

  task automatic test_axi();
    bit [31:0] data;
    int response;
    int read_response;
    bit [11:0] unmapped [6] = '{12'h008, 12'h00C, 12'h040, 12'h0FC, 12'h100, 12'h400};

    // identity and control-domain status
    reg_check(REG_ID);
    reg_check(REG_CTRL_STATUS);
    check_idle_status();
    reg_check(REG_CONTROL);

    // control strobes and ready at a finger boundary
    reg_write(REG_CONTROL, 32'hFFFF_FFFF, 4'h1);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'hFFFF_F5FF, 4'h2);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'h0000_0000, 4'hC);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'h0000_0000, 4'h0);
    reg_check(REG_CONTROL);
    wait_cycles(8);
    if (!dsp_ready)
      fail("dsp_ready low with ENABLE set and nothing held");
    reg_write(REG_CONTROL, 32'h0000_0300, 4'h3);
    wait_cycles(8);
    if (dsp_ready)
      fail("dsp_ready high at a finger boundary with ENABLE clear");
    reg_write(REG_CONTROL, 32'h0000_0301, 4'hF);
    wait_cycles(8);
    if (!dsp_ready)
      fail("dsp_ready low after ENABLE was set again");

    // address and data apart in both orders, and together, with stalled responses
    for (int mode = 0; mode < 8; mode++) begin
      int aw_delay = (mode % 2) ? mode : 0;
      int w_delay = (mode % 2) ? 0 : mode;
      bit [31:0] value = {19'b0, 5'(mode + 1), 4'b0, 4'(15 - mode)};
      reg_write(user_address(10 + mode), value, 4'hF, aw_delay, w_delay, mode % 3 * 3);
      reg_check(user_address(10 + mode), 32'hFFFF_FFFF, mode % 4 * 2);
    end

    // table strobes on disabled and enabled users
    reg_write(user_address(20), 32'h0000_0A0C, 4'h1);
    reg_check(user_address(20));
    reg_write(user_address(20), 32'h0000_0A0C, 4'h2);
    reg_check(user_address(20));
    reg_write(user_address(20), 32'hFFFF_0305, 4'h3);
    reg_check(user_address(20));
    reg_write(user_address(20), 32'h0000_0109, 4'h1);
    reg_check(user_address(20));
    reg_write(user_address(20), 32'h0000_0609, 4'h2);
    reg_check(user_address(20));
    reg_write(user_address(21), 32'hFFFF_FFFF, 4'hC);
    reg_check(user_address(21));
    reg_write(user_address(21), 32'h0000_0000, 4'h0);
    reg_check(user_address(21));

    // low address bits are ignored
    reg_write(12'h217, 32'h0000_0204, 4'hF);
    reg_check(12'h214);
    reg_check(12'h216);

    // unmapped and reserved addresses
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF);
      reg_check(unmapped[i]);
    end
    reg_write(REG_ID, 32'h1234_5678, 4'hF);
    reg_check(REG_ID);
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF);
    check_idle_status();
    reg_check(REG_CONTROL);
    for (int u = 0; u < 32; u++)
      reg_check(user_address(u));

    // a write and a read waiting together: the write goes first
    align_ctrl();
    fork
      axi_write(user_address(30), 32'h0000_0206, 4'hF, response, 0, 0, 4);
      axi_read(user_address(30), data, read_response, 2);
    join
    if (response != OKAY || read_response != OKAY)
      fail($sformatf("write and read together answered %0d and %0d", response, read_response));
    model_write(user_address(30), 32'h0000_0206, 4'hF);
    if (data != model.read_user(30))
      fail($sformatf("read waiting beside a write returned 0x%08h, expected 0x%08h", data, model.read_user(30)));

    // address or data alone held while a read runs and ends
    for (int step = 0; step < 16; step++) begin
      int early = step % 8;
      bit [11:0] address = user_address(40 + step);
      bit [31:0] value = {19'b0, 5'(step % 5 + 1), 4'b0, 4'(step + 1)};
      bit [31:0] expected = model_read(REG_CONTROL);
      align_ctrl();
      fork
        axi_write(address, value, 4'hF, response, step < 8 ? early : 10, step < 8 ? 10 : early, 0);
        axi_read(REG_CONTROL, data, read_response, 0);
      join
      if (response != OKAY || read_response != OKAY)
        fail($sformatf("write held beside a read answered %0d and %0d", response, read_response));
      else
        model_write(address, value, 4'hF);
      if (data != expected)
        fail($sformatf("read beside a held write returned 0x%08h, expected 0x%08h", data, expected));
      reg_check(address);
    end

    // counters and error capture from traffic
    program_user(3, 2, 9);
    program_user(4, 1, 10);
    new_symbol_codes();
    send_finger(symbol_finger(3, 0, 0));
    send_finger(symbol_finger(3, 1, 0));
    send_finger(symbol_finger(4, 0, 0));
    drain();
    check_counters();
    send_finger(symbol_finger(22, 0, 0));
    drain();
    check_counters();
    begin
      finger_t bad = symbol_finger(4, 1, 0);
      bad.beats = 9;
      send_finger(bad);
    end
    drain();
    check_counters();
    reg_write(REG_CAPTURE, 0, 4'h8);
    check_counters();
    begin
      finger_t bad = symbol_finger(4, 2, 0);
      bad.beats = 19;
      send_finger(bad);
    end
    send_finger(symbol_finger(23, 0, 0));
    drain();
    check_counters();

    // counters clear on any strobed write and keep their value without one
    reg_write(REG_FINGERS, 0, 4'h0);
    reg_check(REG_FINGERS);
    reg_write(REG_FINGERS, 0, 4'h4);
    reg_write(REG_RECORDS, 32'hFFFF_FFFF, 4'h1);
    reg_write(REG_FRAMING, 0, 4'h8);
    reg_write(REG_DISABLED, 0, 4'h2);
    reg_write(REG_CAPTURE, 0, 4'hF);
    check_counters();
  endtask

  task automatic test_framing();
    finger_t finger;
    int users [$];
    program_users(0, 8, 4);
    program_user(9, 1, 9);
    set_control(1, 8);

    // short and long fingers count as arrivals with zero energy
    new_symbol_codes();
    for (int f = 0; f < 4; f++) begin
      finger = symbol_finger(0, f, 0);
      if (f == 1)
        finger.beats = 6;
      send_finger(finger);
      finger = symbol_finger(1, f, 0);
      if (f == 2)
        finger.beats = 18;
      send_finger(finger);
      finger = symbol_finger(2, f, 0);
      if (f == 0)
        finger.beats = 1;
      send_finger(finger);
      finger = symbol_finger(3, f, 0);
      if (f == 3)
        finger.beats = 21;
      send_finger(finger);
    end
    drain();
    check_counters();
    reg_write(REG_CAPTURE, 0, 4'hF);

    // single-finger user, short by one, long by one and very short
    finger = symbol_finger(9, 0, 0);
    finger.beats = 15;
    send_finger(finger);
    finger = symbol_finger(9, 1, 1);
    finger.beats = 17;
    send_finger(finger);
    finger = symbol_finger(9, 2, 0);
    finger.beats = 2;
    send_finger(finger);
    send_finger(symbol_finger(9, 3, 1));
    drain();
    check_counters();

    // disabled user
    reg_write(REG_CAPTURE, 0, 4'hF);
    send_finger(symbol_finger(8, 0, 0));
    send_finger(symbol_finger(8, 1, 0));
    drain();
    check_counters();

    // a lost finger: the parity change restarts the user
    new_symbol_codes();
    for (int f = 0; f < 3; f++)
      send_finger(symbol_finger(4, f, 0));
    for (int f = 0; f < 4; f++)
      send_finger(symbol_finger(4, f, 1));
    drain();
    check_counters();

    // first finger lost to a core reset, realigned by parity
    new_symbol_codes();
    fork
      send_finger(symbol_finger(5, 0, 0));
      begin
        wait_cycles(7);
        pulse_core_reset();
      end
    join
    reg_check_retry(user_address(5));
    program_users(0, 8, 4);
    set_control(1, 8);
    for (int f = 1; f < 4; f++)
      send_finger(symbol_finger(5, f, 0));
    new_symbol_codes();
    for (int f = 0; f < 4; f++)
      send_finger(symbol_finger(5, f, 1));
    drain();
    reg_check(user_address(5));
    check_counters();
  endtask

  // hand-worked records
  task automatic expect_literal(int index, int peak, int metric);
    wait_cycles(1);
    if (expect_queue.size() == 0) begin
      fail("no record due for a hand-worked case");
      return;
    end
    if (expect_queue[$].record.index != index || expect_queue[$].record.peak != peak)
      fail($sformatf("model gives index %0d peak %0d, worked by hand %0d %0d", expect_queue[$].record.index,
                     expect_queue[$].record.peak, index, peak));
    for (int b = 0; b < METRICS; b++)
      if (expect_queue[$].record.metric[b] != metric)
        fail($sformatf("model gives metric %0d = %0d, worked by hand %0d", b, expect_queue[$].record.metric[b],
                       metric));
  endtask

  task automatic send_constant(int user, int chip_i, int chip_q);
    send_finger(finger_maker::constant(user, chip_i, chip_q));
  endtask

  task automatic send_spike(int user, int chip_i, int chip_q);
    send_finger(finger_maker::spike(user, chip_i, chip_q));
  endtask

  task automatic send_codes(int user, int code_a, int level_a, int code_b, int level_b, int level_q = 0);
    send_finger(finger_maker::codes(user, code_a, level_a, code_b, level_b, level_q));
  endtask

  task automatic test_cases();
    int shifts [4] = '{0, 1, 3, 15};
    program_user(1, 1, 0);
    program_user(2, 1, 1);
    program_user(3, 1, 15);
    program_user(4, 1, 2);
    program_user(5, 1, 3);
    program_user(6, 1, 4);
    program_user(7, 1, 5);
    program_user(8, 1, 12);
    program_user(9, 2, 8);
    program_user(10, 1, 8);
    program_user(11, 1, 10);

    // every chip -128: I = Q = -8192 at k = 0
    for (int shift = 0; shift < 16; shift += 15) begin
      set_control(1, shift);
      send_constant(1, -128, -128);
      expect_literal(0, 65535, shift == 0 ? 31 : 1);
      send_constant(2, -128, -128);
      expect_literal(0, 65535, shift == 0 ? 31 : 1);
      send_constant(3, -128, -128);
      expect_literal(0, 4096, shift == 0 ? 31 : 0);
      drain();
    end

    // round half up: a single chip gives the same energy at every k
    set_control(1, 0);
    send_spike(2, 1, 0);
    expect_literal(0, 1, 0);
    send_spike(4, 1, 0);
    expect_literal(0, 0, 0);
    send_spike(2, 3, 0);
    expect_literal(0, 5, 0);
    send_spike(4, 3, 0);
    expect_literal(0, 2, 0);
    send_spike(5, 2, 0);
    expect_literal(0, 1, 0);
    send_spike(5, 1, 1);
    expect_literal(0, 0, 0);
    send_spike(6, 2, 2);
    expect_literal(0, 1, 0);
    send_spike(7, 4, 0);
    expect_literal(0, 1, 0);
    send_spike(7, 3, 2);
    expect_literal(0, 0, 0);
    send_spike(3, -128, 0);
    expect_literal(0, 1, 0);
    send_spike(3, 127, 0);
    expect_literal(0, 0, 0);
    send_spike(3, -128, -128);
    expect_literal(0, 1, 0);
    send_spike(1, -128, 127);
    expect_literal(0, 32513, 0);
    send_constant(1, 0, 0);
    expect_literal(0, 0, 0);
    drain();

    // ties: the lowest index wins, maxima are values
    send_codes(10, 5, 60, 40, 60);
    send_codes(10, 63, 50, 62, 50);
    send_codes(10, 62, 50, 63, 50);
    send_codes(8, 17, 40, 34, 40, 30);
    drain();

    // metric shift 15 and 0 on negative and positive differences
    foreach (shifts[i]) begin
      set_control(1, shifts[i]);
      send_codes(8, 5, 20, 10, 19);
      send_codes(8, 10, 20, 5, 19);
      send_codes(8, 63, 6, 0, 5);
      send_codes(8, 0, 6, 63, 5);
      send_codes(8, 7, 4, 56, 4, 4);
      send_codes(10, 63, 100, 0, 0);
      drain();
    end
    set_control(1, 15);
    send_codes(11, 63, 100, 0, 0);
    expect_literal(63, 40000, -2);
    send_codes(10, 63, 100, 0, 0);
    expect_literal(63, 65535, -2);
    drain();

    // combining saturates, and metrics at both limits
    set_control(1, 0);
    send_codes(9, 21, 50, 0, 0);
    send_codes(9, 21, 50, 0, 0);
    send_codes(9, 42, 45, 0, 0);
    send_codes(9, 42, 45, 0, 0);
    send_codes(9, 42, 60, 0, 0);
    send_codes(9, 21, 10, 0, 0);
    send_codes(11, 0, 100, 0, 0);
    expect_literal(0, 40000, 31);
    drain();
    check_counters();
  endtask

  // random mix with table traffic, framing errors and stalls
  task automatic test_random();
    int users [$];
    for (int u = 0; u < USERS; u++)
      program_user(u, $urandom_range(0, 5), $urandom_range(4, 12));
    set_control(1, $urandom_range(0, 12));
    for (int round = 0; round < 6; round++) begin
      ready_percent = $urandom_range(20, 100);
      gap_percent = $urandom_range(0, 30);
      new_symbol_codes();
      fork
        for (int n = 0; n < 60; n++) begin
          finger_t finger = symbol_finger($urandom_range(0, 63), $urandom_range(0, 3), round[0]);
          if ($urandom_range(99) < 5)
            finger.beats = $urandom_range(1, 20);
          send_finger(finger);
        end
        for (int n = 0; n < 6; n++)
          reg_write(user_address($urandom_range(64, 127)), $urandom, 4'($urandom_range(1, 3)) | (4'($urandom) & 4'hC));
      join
      drain();
      check_counters();
      for (int n = 0; n < 4; n++)
        reg_write(user_address($urandom_range(0, 63)), $urandom, 4'($urandom_range(1, 3)));
    end
    gap_percent = 0;
    for (int u = 0; u < USERS; u += 9)
      reg_check(user_address(u));
  endtask

  // one process per run keeps each generated coroutine small
  localparam string TESTS [12] = '{"workload", "idle", "partial", "latency", "finals", "backpressure", "resets", "table",
                                   "axi", "framing", "cases", "random"};
  bit test_started = 0;
  bit test_finished = 0;
  bit known_test;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "partial") begin
      test_partial();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "finals") begin
      test_finals();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "table") begin
      test_table();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi") begin
      test_axi();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1;
    end
  end

  // watchdog
  initial begin
    int limit_cycles = 250000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    #(period_ns * limit_cycles);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d lanes %0d", test_name, seed, LANES);

    // power-up reset of both domains
    wait_cycles(10);
    @(posedge clk);
    rst_n <= 1;
    ctrl_rst_n <= 1;
    wait_cycles(6);
    flush_discard();

    known_test = 0;
    foreach (TESTS[i])
      if (test_name == TESTS[i])
        known_test = 1;
    if (known_test) begin
      test_started = 1;
      wait (test_finished);
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    drain();
    if (optional_queue.size() != 0)
      fail("records left over from a reset");
    $display("%0d fingers and %0d records checked in %0d cycles", fingers_tracked, records_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
