package lw_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import lw_pkg::*;

  localparam int ENERGY_MAX = (1 << ENERGY_BITS) - 1;
  localparam int METRIC_MIN = -(1 << (METRIC_BITS - 1));
  localparam int METRIC_MAX = (1 << (METRIC_BITS - 1)) - 1;

  typedef byte chips_t [CHIPS];
  typedef int energies_t [CHIPS];

  typedef struct {
    int user;
    int index;
    int peak;
    int metric [METRICS];
  } record_t;

  typedef struct {
    int user;
    int finger;
    int scale;
    bit first;
    bit last;
    bit pass;
  } lookup_t;

  // walsh code k at chip n
  function automatic int walsh(int k, int n);
    return ($countones(k & n) % 2) ? -1 : 1;
  endfunction

  // correlation by the definition, then scale, round and saturate
  function automatic energies_t finger_energies(chips_t chip_i, chips_t chip_q, int scale);
    energies_t energy;
    for (int k = 0; k < CHIPS; k++) begin
      int corr_i = 0;
      int corr_q = 0;
      int power;
      for (int n = 0; n < CHIPS; n++) begin
        corr_i += walsh(k, n) * int'(chip_i[n]);
        corr_q += walsh(k, n) * int'(chip_q[n]);
      end
      power = corr_i * corr_i + corr_q * corr_q;
      if (scale > 0)
        power = (power + (1 << (scale - 1))) >> scale;
      energy[k] = (power > ENERGY_MAX) ? ENERGY_MAX : power;
    end
    return energy;
  endfunction

  function automatic int saturate_add(int a, int b);
    return (a + b > ENERGY_MAX) ? ENERGY_MAX : a + b;
  endfunction

  function automatic record_t make_record(int user, energies_t total, int shift);
    record_t record;
    record.user = user;
    record.peak = -1;
    record.index = 0;
    for (int k = 0; k < CHIPS; k++) begin
      if (total[k] > record.peak) begin
        record.peak = total[k];
        record.index = k;
      end
    end
    for (int b = 0; b < METRICS; b++) begin
      int max_clear = 0;
      int max_set = 0;
      int metric;
      for (int k = 0; k < CHIPS; k++) begin
        if (k[b] && total[k] > max_set)
          max_set = total[k];
        if (!k[b] && total[k] > max_clear)
          max_clear = total[k];
      end
      metric = (max_clear - max_set) >>> shift;
      if (metric < METRIC_MIN)
        metric = METRIC_MIN;
      if (metric > METRIC_MAX)
        metric = METRIC_MAX;
      record.metric[b] = metric;
    end
    return record;
  endfunction

  function automatic bit same_record(record_t a, record_t b);
    if (a.user != b.user || a.index != b.index || a.peak != b.peak)
      return 0;
    for (int b_index = 0; b_index < METRICS; b_index++)
      if (a.metric[b_index] != b.metric[b_index])
        return 0;
    return 1;
  endfunction

  function automatic string show_record(record_t r);
    return $sformatf("user %0d index %0d peak %0d metrics %0d %0d %0d %0d %0d %0d", r.user, r.index, r.peak,
                     r.metric[0], r.metric[1], r.metric[2], r.metric[3], r.metric[4], r.metric[5]);
  endfunction

  typedef struct {
    int user;
    int finger;
    bit parity;
    chips_t chip_i;
    chips_t chip_q;
    int beats;
    int pause_at;
    int pause_cycles;
  } finger_t;

  // finger builders, kept in a class so that their chip loops stay out of line
  class finger_maker;

    static function byte clip(int value);
      if (value > 127)
        return 127;
      if (value < -128)
        return -128;
      return byte'(value);
    endfunction

    static function finger_t plain(int user, int slot, bit parity);
      finger_t finger;
      finger.user = user;
      finger.finger = slot;
      finger.parity = parity;
      finger.beats = BEATS;
      finger.pause_at = -1;
      finger.pause_cycles = 0;
      for (int n = 0; n < CHIPS; n++) begin
        finger.chip_i[n] = 0;
        finger.chip_q[n] = 0;
      end
      return finger;
    endfunction

    // walsh code with a random split between I and Q, plus noise
    static function finger_t coded(int user, int slot, bit parity, int code, int level, int noise = 20);
      finger_t finger = plain(user, slot, parity);
      int amplitude_i = $urandom_range(0, level);
      int amplitude_q = level - amplitude_i;
      if ($urandom_range(1))
        amplitude_i = -amplitude_i;
      if ($urandom_range(1))
        amplitude_q = -amplitude_q;
      for (int n = 0; n < CHIPS; n++) begin
        finger.chip_i[n] = clip(amplitude_i * walsh(code, n) + int'($urandom_range(0, 2 * noise)) - noise);
        finger.chip_q[n] = clip(amplitude_q * walsh(code, n) + int'($urandom_range(0, 2 * noise)) - noise);
      end
      return finger;
    endfunction

    static function finger_t constant(int user, int chip_i, int chip_q);
      finger_t finger = plain(user, user, 0);
      for (int n = 0; n < CHIPS; n++) begin
        finger.chip_i[n] = byte'(chip_i);
        finger.chip_q[n] = byte'(chip_q);
      end
      return finger;
    endfunction

    // one chip, so every correlation is that chip
    static function finger_t spike(int user, int chip_i, int chip_q);
      finger_t finger = plain(user, user, 0);
      finger.chip_i[0] = byte'(chip_i);
      finger.chip_q[0] = byte'(chip_q);
      return finger;
    endfunction

    // two codes on I, the first also on Q
    static function finger_t codes(int user, int code_a, int level_a, int code_b, int level_b, int level_q);
      finger_t finger = plain(user, user, 0);
      for (int n = 0; n < CHIPS; n++) begin
        finger.chip_i[n] = clip(level_a * walsh(code_a, n) + level_b * walsh(code_b, n));
        finger.chip_q[n] = clip(level_q * walsh(code_a, n));
      end
      return finger;
    endfunction

  endclass

  class wdm_model;

    // user table
    int scale [USERS];
    int expected [USERS];
    int arrivals [USERS];
    bit parity [USERS];
    bit pending [USERS];
    int pending_scale [USERS];
    int pending_expected [USERS];
    energies_t total [USERS];

    // core registers
    bit enable;
    int metric_shift;
    int fingers;
    int records;
    int framing_errors;
    int disabled_fingers;
    bit [31:0] capture;

    // records still to come out
    record_t outbox [$];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int u = 0; u < USERS; u++) begin
        scale[u] = 0;
        expected[u] = 0;
        arrivals[u] = 0;
        parity[u] = 0;
        pending[u] = 0;
        pending_scale[u] = 0;
        pending_expected[u] = 0;
      end
      enable = 0;
      metric_shift = 0;
      fingers = 0;
      records = 0;
      framing_errors = 0;
      disabled_fingers = 0;
      capture = 0;
      outbox.delete();
    endfunction

    function wdm_model copy();
      wdm_model other = new();
      other.scale = scale;
      other.expected = expected;
      other.arrivals = arrivals;
      other.parity = parity;
      other.pending = pending;
      other.pending_scale = pending_scale;
      other.pending_expected = pending_expected;
      other.total = total;
      other.enable = enable;
      other.metric_shift = metric_shift;
      return other;
    endfunction

    function void write_user(int user, bit [31:0] data, bit [3:0] strobe);
      int new_scale = pending[user] ? pending_scale[user] : scale[user];
      int new_expected = pending[user] ? pending_expected[user] : expected[user];
      if (strobe[0])
        new_scale = data[3:0];
      if (strobe[1])
        new_expected = data[12:8];

      if (new_expected == 0 || expected[user] == 0) begin
        scale[user] = new_scale;
        expected[user] = new_expected;
        arrivals[user] = 0;
        pending[user] = 0;
      end else begin
        pending[user] = 1;
        pending_scale[user] = new_scale;
        pending_expected[user] = new_expected;
      end
    endfunction

    function bit [31:0] read_user(int user);
      bit [31:0] data = 0;
      data[3:0] = pending[user] ? pending_scale[user] : scale[user];
      data[12:8] = pending[user] ? pending_expected[user] : expected[user];
      data[20:16] = arrivals[user];
      data[24] = pending[user];
      data[28] = parity[user];
      return data;
    endfunction

    function void note_error(bit disabled_user, int user, int finger);
      if (!capture[31]) begin
        capture = 0;
        capture[31] = 1;
        capture[24] = disabled_user;
        capture[22:16] = user;
        capture[8:0] = finger;
      end
    endfunction

    // table lookup as the finger's first beat is accepted
    function lookup_t admit(int user, int finger, bit finger_parity);
      lookup_t tag;
      int used;
      tag.user = user;
      tag.finger = finger;
      fingers = (fingers + 1) % 65536;

      tag.first = (arrivals[user] == 0) || (finger_parity != parity[user]);
      if (tag.first && pending[user]) begin
        scale[user] = pending_scale[user];
        expected[user] = pending_expected[user];
        pending[user] = 0;
      end
      tag.scale = scale[user];
      tag.pass = expected[user] != 0;
      tag.last = 0;
      if (!tag.pass) begin
        disabled_fingers = (disabled_fingers + 1) % 65536;
        note_error(1, user, finger);
        return tag;
      end

      used = tag.first ? 0 : arrivals[user];
      tag.last = (used + 1 >= expected[user]);
      arrivals[user] = tag.last ? 0 : used + 1;
      parity[user] = finger_parity;
      return tag;
    endfunction

    // combining at the end of the finger, 1 when a record is due
    function bit complete(lookup_t tag, chips_t chip_i, chips_t chip_q, bit malformed);
      energies_t energy;
      if (malformed) begin
        framing_errors = (framing_errors + 1) % 65536;
        note_error(0, tag.user, tag.finger);
      end
      if (!tag.pass)
        return 0;

      if (malformed) begin
        for (int k = 0; k < CHIPS; k++)
          energy[k] = 0;
      end else begin
        energy = finger_energies(chip_i, chip_q, tag.scale);
      end
      for (int k = 0; k < CHIPS; k++)
        total[tag.user][k] = tag.first ? energy[k] : saturate_add(total[tag.user][k], energy[k]);

      if (tag.last)
        outbox.push_back(make_record(tag.user, total[tag.user], metric_shift));
      return tag.last;
    endfunction

  endclass

endpackage
