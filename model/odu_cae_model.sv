// ---------------------------------------------------------------------------
// odu_cae_model.sv : reference model of the consequential-action engine
// ---------------------------------------------------------------------------

package odu_cae_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Sizes and codes
  // ---------------------------------------------------------------------------

  localparam int HO_COUNT    = 16;
  localparam int MO_COUNT    = 128;
  localparam int LO_COUNT    = 1024;
  localparam int ODU_COUNT   = 1168;
  localparam int MO_BASE     = 16;
  localparam int LO_BASE     = 144;

  // Arrays of queues are sized to a power of two. With other sizes Verilator
  // applies push_back and member writes to a temporary copy and loses them.
  localparam int ODU_SLOTS     = 2048;
  localparam int COUNTER_SLOTS = 16;

  localparam int LEVEL_HO    = 0;
  localparam int LEVEL_MO    = 1;
  localparam int LEVEL_LO    = 2;

  localparam bit [2:0] ACTION_NONE    = 3'd0;
  localparam bit [2:0] ACTION_AIS     = 3'd1;
  localparam bit [2:0] ACTION_OCI     = 3'd2;
  localparam bit [2:0] ACTION_LCK     = 3'd3;
  localparam bit [2:0] ACTION_UNKNOWN = 3'd7;

  localparam int ECC_CLEAN   = 0;
  localparam int ECC_SINGLE  = 1;
  localparam int ECC_DOUBLE  = 2;

  localparam int RESULT_OK            = 0;
  localparam int RESULT_CORRECTED     = 1;
  localparam int RESULT_UNCORRECTABLE = 2;
  localparam int RESULT_REFUSED       = 3;
  localparam int RESULT_NOT_READY     = 4;

  localparam int OP_READ      = 0;
  localparam int OP_WRITE     = 1;
  localparam int OP_RAW_READ  = 2;
  localparam int OP_RAW_WRITE = 3;

  localparam int SPACE_LO_PROV  = 0;
  localparam int SPACE_LO_STATE = 1;
  localparam int SPACE_MO_MAP   = 2;
  localparam int SPACE_MO_STATE = 3;
  localparam int SPACE_HO_PROV  = 4;
  localparam int SPACE_HO_STATE = 5;
  localparam int SPACE_COUNTERS = 6;

  localparam int COUNTER_SWEEP_LAST        = 0;
  localparam int COUNTER_SWEEP_MAX         = 1;
  localparam int COUNTER_SWEEP_OVERRUNS    = 2;
  localparam int COUNTER_EVENTS_INVALID    = 3;
  localparam int COUNTER_EVENTS_APPLIED    = 4;
  localparam int COUNTER_ECC_CORRECTED     = 5;
  localparam int COUNTER_ECC_UNCORRECTABLE = 6;
  localparam int COUNTER_ECC_FIRST         = 7;
  localparam int COUNTER_BACKWARD_ERRORS   = 8;
  localparam int COUNTER_BACKWARD_CONFLICTS = 9;
  localparam int COUNTER_COUNT             = 10;

  // Checker timing, in core cycles
  localparam int  EVENT_BOUND     = 1536;
  localparam int  FRAME_CYCLES    = 1024;
  localparam int  SWEEP_LEAD      = 24;
  localparam int  SWEEP_CLASSIFY  = 8;
  localparam int  SWEEP_LO_LATE   = 40;
  localparam int  WRITE_DRAIN     = 40;
  localparam longint TIME_NEVER   = 64'h3fff_ffff_ffff_ffff;

  // Backward read, in cycles after the request. A consume lands before the
  // read of a request 8 cycles later, and an event accepted after the
  // response cannot reach the word before that consume.
  localparam int  READ_EARLY      = 1;
  localparam int  READ_LATE       = 4;
  localparam int  CONSUME_SEEN    = 5;
  localparam int  CONSUME_LATE    = 10;
  localparam int  REQUEST_SPACING = 8;
  localparam int  BEI_CANDIDATES  = 64;
  localparam int  BEI_RETURN_MAX  = 8;

  // Sweep fields: state bits 45:37 in 8:0, result passed on in 9
  localparam bit [9:0] FIELDS_AFTER_INIT = {1'b0, 1'b0, 1'b0, ACTION_UNKNOWN, 4'b0000};

  // ---------------------------------------------------------------------------
  // References
  // ---------------------------------------------------------------------------

  function automatic bit reference_valid(bit [11:0] odu);
    case (odu[11:10])
      2'd0:    return odu[9:0] < HO_COUNT;
      2'd1:    return odu[9:0] < MO_COUNT;
      2'd2:    return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int reference_id(bit [11:0] odu);
    if (!reference_valid(odu)) return -1;
    case (odu[11:10])
      2'd0:    return int'(odu[9:0]);
      2'd1:    return MO_BASE + int'(odu[9:0]);
      default: return LO_BASE + int'(odu[9:0]);
    endcase
  endfunction

  function automatic int id_level(int id);
    if (id < MO_BASE) return LEVEL_HO;
    if (id < LO_BASE) return LEVEL_MO;
    return LEVEL_LO;
  endfunction

  function automatic int id_index(int id);
    if (id < MO_BASE) return id;
    if (id < LO_BASE) return id - MO_BASE;
    return id - LO_BASE;
  endfunction

  function automatic bit [11:0] id_reference(int id);
    bit [1:0] level = 2'(id_level(id));
    bit [9:0] index = 10'(id_index(id));
    return {level, index};
  endfunction

  function automatic int id_lane(int id);
    int index = id_index(id);
    if (id_level(id) == LEVEL_LO) return (index >> 1) & 1;
    return index & 1;
  endfunction

  // Position in the lane's walk
  function automatic int id_order(int id);
    int index = id_index(id);
    case (id_level(id))
      LEVEL_HO: return index >> 1;
      LEVEL_MO: return 8 + (index >> 1);
      default:  return 72 + ((index >> 2) << 1) + (index & 1);
    endcase
  endfunction

  // ODU at a walk position
  function automatic int lane_id(int lane, int position);
    if (position < 8)  return 2 * position + lane;
    if (position < 72) return MO_BASE + 2 * (position - 8) + lane;
    position -= 72;
    return LO_BASE + ((position >> 1) << 2) + (lane << 1) + (position & 1);
  endfunction

  localparam int LANE_LENGTH = 584;

  // Parent passing a fail
  function automatic int parent_id(int id, bit [25:0] prov);
    bit [11:0] parent = prov[12:1];
    int level = id_level(id);
    if (level == LEVEL_HO) return -1;
    if (!reference_valid(parent)) return -1;
    if (int'(parent[11:10]) >= level) return -1;
    return reference_id(parent);
  endfunction

  // ECC_FIRST bank and word
  function automatic bit [11:0] ecc_location(int id, bit provisioning);
    int index = id_index(id);
    bit [3:0] bank;
    bit [7:0] word;
    if (id_level(id) == LEVEL_LO) begin
      bank = provisioning ? 4'(4 + index % 4) : 4'(index % 4);
      word = 8'(index / 4);
    end else begin
      bank = 4'(8 + index % 2);
      word = 8'(2 * (index / 2) + (provisioning ? 0 : 1));
    end
    return {bank, word};
  endfunction

  // ---------------------------------------------------------------------------
  // Extended Hamming code
  // ---------------------------------------------------------------------------

  function automatic bit [63:0] ecc_encode(bit [56:0] data, int code_bits);
    bit [63:0] code = '0;
    int        next = 0;
    int        data_bits = (code_bits == 64) ? 57 : 26;

    for (int position = 1; position < code_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = (next < data_bits) ? data[next] : 1'b0;
        next++;
      end
    end

    for (int check = 1; check < code_bits; check = check << 1) begin
      bit parity = 1'b0;
      for (int position = 1; position < code_bits; position++)
        if ((position & check) != 0 && position != check) parity ^= code[position];
      code[check] = parity;
    end

    for (int position = 1; position < code_bits; position++) code[0] ^= code[position];
    return code;
  endfunction

  function automatic bit [56:0] ecc_extract(bit [63:0] code, int code_bits);
    bit [56:0] data = '0;
    int        next = 0;
    for (int position = 1; position < code_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[next] = code[position];
        next++;
      end
    end
    return data;
  endfunction

  // Decode and correct
  function automatic int ecc_decode(bit [63:0] code, int code_bits, output bit [56:0] data);
    int syndrome = 0;
    bit parity   = 1'b0;
    int status;

    for (int position = 0; position < code_bits; position++) begin
      if (code[position]) begin
        syndrome ^= position;
        parity   ^= 1'b1;
      end
    end

    if (parity) begin
      code[syndrome] = ~code[syndrome];
      status = ECC_SINGLE;
    end else if (syndrome != 0) begin
      status = ECC_DOUBLE;
    end else begin
      status = ECC_CLEAN;
    end

    data = ecc_extract(code, code_bits);
    return status;
  endfunction

  // ---------------------------------------------------------------------------
  // Event and sweep arithmetic
  // ---------------------------------------------------------------------------

  function automatic bit event_valid(bit [63:0] word);
    return word[63:60] <= 4'd1 && reference_valid(word[59:48]);
  endfunction

  // Defect fields only. The BEI counts follow the candidates of the model.
  function automatic bit [20:0] event_apply(bit [20:0] fields, bit [63:0] word);
    if (word[63:60] == 4'd0) begin
      bit [20:0] mask = word[41:21];
      fields = (fields & ~mask) | (word[20:0] & mask);
    end
    return fields;
  endfunction

  // BIP-8 count added with saturation at 15
  function automatic bit [15:0] bei_add(bit [15:0] stored, bit [63:0] word);
    if (word[63:60] != 4'd1) return stored;
    for (int level = 0; level < 4; level++) begin
      if (word[16 + level]) begin
        int sum = int'(stored[4 * level +: 4]) + int'(word[4 * level +: 4]);
        stored[4 * level +: 4] = (sum > 15) ? 4'd15 : 4'(sum);
      end
    end
    return stored;
  endfunction

  // Counts that a response returns, at most 8 a level
  function automatic bit [15:0] bei_returned(bit [15:0] stored);
    for (int level = 0; level < 4; level++)
      if (stored[4 * level +: 4] > BEI_RETURN_MAX) stored[4 * level +: 4] = 4'(BEI_RETURN_MAX);
    return stored;
  endfunction

  // Counts left after a consume of the returned counts
  function automatic bit [15:0] bei_consume(bit [15:0] stored, bit [15:0] returned);
    for (int level = 0; level < 4; level++) begin
      int left = int'(stored[4 * level +: 4]) - int'(returned[4 * level +: 4]);
      stored[4 * level +: 4] = (left < 0) ? 4'd0 : 4'(left);
    end
    return stored;
  endfunction

  // MO or LO ODUs whose state words share one SRAM
  function automatic bit same_sram(int first, int second);
    int level = id_level(first);
    if (level == LEVEL_HO || id_level(second) != level) return 1'b0;
    if (level == LEVEL_LO) return id_index(first) % 4 == id_index(second) % 4;
    return id_index(first) % 2 == id_index(second) % 2;
  endfunction

  // Lane visit in service
  function automatic bit [9:0] visit_fields(int level, bit [25:0] prov, bit [36:0] events,
                                            bit parent_fail);
    bit [3:0] fail;
    bit [3:0] bdi;
    bit       ssf;
    bit       tsf;
    bit [2:0] action;

    for (int layer = 0; layer < 4; layer++) begin
      bit [4:0] defects = events[5 * layer +: 5];
      fail[layer] = defects[0] | defects[1] | defects[2] | (layer > 0 && defects[3]) |
                    (prov[17 + layer] & defects[4]);
    end

    ssf = events[20] | (level != LEVEL_HO && parent_fail);
    tsf = ssf | (|(fail & prov[16:13]));
    bdi = prov[16:13] & (fail | {4{ssf}});

    if (prov[21])      action = ACTION_LCK;
    else if (prov[22]) action = ACTION_OCI;
    else if (tsf)      action = ACTION_AIS;
    else               action = ACTION_NONE;

    return {tsf, tsf, ssf, action, bdi};
  endfunction

  function automatic bit [31:0] command_word(int id, bit [9:0] fields);
    return {10'b0, fields[8], fields[7], fields[3:0], 1'b0, fields[6:4], id_reference(id)};
  endfunction

  function automatic string command_text(bit [31:0] word);
    string text = $sformatf("ref %03h action %0d bdi %b ssf %b tsf %b", word[11:0], word[14:12],
                            word[19:16], word[20], word[21]);
    if (word[31:22] != 0 || word[15]) text = {text, " with zero bits set"};
    return text;
  endfunction

  function automatic string fields_text(bit [9:0] fields);
    return $sformatf("action %0d bdi %b ssf %b tsf %b result %b", fields[6:4], fields[3:0],
                     fields[7], fields[8], fields[9]);
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ seed;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function bit chance(int numerator, int denominator);
      return below(denominator) < numerator;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [63:0] word;
    longint    accepted;
    bit        dropped;
  } event_update_t;

  typedef struct {
    bit [25:0] value;
    longint    started;
    longint    finished;
  } prov_update_t;

  // Stored BEI counts after the first applied events of an ODU
  typedef struct {
    int        applied;
    bit [15:0] stored;
  } bei_candidate_t;

  typedef struct {
    longint sampled;
    int     id;
    bit     breaks;
  } backward_request_t;

  typedef struct {
    int     amount;
    bit     certain;
    longint early;
    longint late;
    bit [12:0] location;
  } contribution_t;


  typedef struct {
    int        counter;
    longint    started;
    longint    finished;
    bit [31:0] observed;
  } counter_check_t;

  // A read of the sweep fields passes when it matches any value the fields
  // held while the read was in flight.
  class fields_check;
    int        id;
    longint    started;
    longint    finished;
    bit [9:0]  observed;
    bit [9:0]  mask;
    string     what;
    bit [9:0]  candidates[$];

    function void add(bit [9:0] values[$]);
      foreach (values[index]) begin
        bit seen_before = 1'b0;
        foreach (candidates[known]) if (candidates[known] == values[index]) seen_before = 1'b1;
        if (!seen_before) candidates.push_back(values[index]);
      end
    endfunction
  endclass

  class sweep_record;
    int     number;
    longint start;
    longint finish;
    int     event_known[ODU_COUNT];
    int     prov_known[ODU_COUNT];
    bit [31:0] commands[2][$];
    longint    arrivals[2][$];
  endclass

  class odu_cae_model;

    // Failures for the bench
    int        failures;
    string     failure_text[$];

    // ODU words
    bit [36:0]     event_base[ODU_COUNT];
    event_update_t event_updates[ODU_SLOTS][$];
    int            event_known[ODU_COUNT];
    bit [25:0]     prov_base[ODU_COUNT];
    prov_update_t  prov_updates[ODU_SLOTS][$];
    int            prov_known[ODU_COUNT];
    bit [9:0]      fields[ODU_SLOTS][$];
    bit [9:0]      previous_fields[ODU_SLOTS][$];
    int            previous_number[ODU_COUNT];
    bit            state_unknown[ODU_COUNT];
    bit            prov_unknown[ODU_COUNT];

    // Stored errors and their correction
    int            state_ecc[ODU_COUNT];
    bit [63:0]     state_raw[ODU_COUNT];
    longint        state_clear_early[ODU_COUNT];
    longint        state_clear_late[ODU_COUNT];
    int            prov_ecc[ODU_COUNT];
    bit [63:0]     prov_raw[ODU_COUNT];
    longint        prov_clear_early[ODU_COUNT];
    longint        prov_clear_late[ODU_COUNT];
    int            state_fix[ODU_COUNT];
    longint        state_event_hit[ODU_COUNT];
    int            prov_fix[ODU_COUNT];

    // BEI counts and backward requests
    bei_candidate_t    bei_candidates[ODU_SLOTS][$];
    bit                bei_unknown[ODU_COUNT];
    longint            bei_dirty_from[ODU_COUNT];
    longint            bei_dirty_until[ODU_COUNT];
    longint            bei_last_request[ODU_COUNT];
    int                bei_known_at_request[ODU_COUNT];
    backward_request_t recent_requests[$];
    bei_candidate_t    bei_next[$];
    int                bei_checked;
    int                bei_skipped;
    int                conflicts_seen;

    // Counters
    contribution_t contributions[COUNTER_SLOTS][$];
    longint        clear_started[COUNTER_COUNT];
    longint        clear_finished[COUNTER_COUNT];

    // Frame phase and sweeps
    bit            phase_known;
    longint        phase;
    int            next_sweep;
    int            last_closed;
    longint        closed_until;
    int            sweep_bound;
    sweep_record   open_sweeps[$];
    int            commands_checked;
    int            sweeps_closed;
    int            fields_checked;
    int            counters_checked;
    int            reads_checked;
    int            responses_checked;
    bit            verbose;
    int            frame_slip_limit;

    // Pending checks
    fields_check    fields_checks[$];
    bit             checks_due;
    counter_check_t counter_checks[$];

    // First command of each ODU after a core reset
    int            first_action[ODU_COUNT];

    function new();
      failures = 0;
      reset_core(0);
      for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
        clear_started[counter]  = 0;
        clear_finished[counter] = 0;
      end
    endfunction

    function void fail(string text);
      failures++;
      failure_text.push_back(text);
    endfunction

    // ---------------------------------------------------------------------------
    // Core reset and init
    // ---------------------------------------------------------------------------

    function void reset_core(longint now);
      for (int id = 0; id < ODU_COUNT; id++) begin
        event_base[id] = '0;
        event_updates[id].delete();
        event_known[id] = 0;
        prov_base[id] = '0;
        prov_updates[id].delete();
        prov_known[id] = 0;
        fields[id].delete();
        fields[id].push_back(FIELDS_AFTER_INIT);
        previous_fields[id].delete();
        previous_number[id] = -1;
        state_unknown[id] = 1'b0;
        prov_unknown[id]  = 1'b0;
        state_ecc_reset(id, ECC_CLEAN, '0);
        prov_ecc_reset(id, ECC_CLEAN, '0);
        first_action[id] = -1;
        bei_reset(id, '0);
        bei_last_request[id] = -TIME_NEVER;
        bei_known_at_request[id] = 0;
      end
      recent_requests.delete();

      for (int counter = 0; counter < COUNTER_COUNT; counter++) begin
        contributions[counter].delete();
        clear_started[counter]  = now;
        clear_finished[counter] = now;
      end

      phase_known  = 1'b0;
      phase        = 0;
      next_sweep   = 0;
      last_closed  = -1;
      closed_until = now;
      sweep_bound  = FRAME_CYCLES;
      open_sweeps.delete();
      frame_slip_limit = 2;
      counter_checks.delete();
      fields_checks.delete();
      checks_due = 1'b0;
    endfunction

    // Sweeps cut by a reset
    function void core_reset_begin(longint now);
      while (open_sweeps.size() > 0) close_sweep(1'b1);
      resolve_fields_checks(now, 1'b1);
      reset_core(now);
    endfunction

    // ---------------------------------------------------------------------------
    // Word values
    // ---------------------------------------------------------------------------

    // Defect fields after the first count events, BEI bits zero
    function bit [36:0] event_value(int id, int count);
      bit [20:0] value = event_base[id][20:0];
      for (int position = 0; position < count && position < event_updates[id].size(); position++)
        if (!event_updates[id][position].dropped)
          value = event_apply(value, event_updates[id][position].word);
      return {16'b0, value};
    endfunction

    function bit [25:0] prov_value(int id, int count);
      bit [25:0] value = prov_base[id];
      for (int position = 0; position < count && position < prov_updates[id].size(); position++)
        value = prov_updates[id][position].value;
      return value;
    endfunction

    function int events_settled_before(int id, longint moment);
      int count = 0;
      for (int position = 0; position < event_updates[id].size(); position++)
        if (event_updates[id][position].accepted + EVENT_BOUND < moment) count = position + 1;
      return count;
    endfunction

    function int events_accepted_by(int id, longint moment);
      int count = 0;
      for (int position = 0; position < event_updates[id].size(); position++)
        if (event_updates[id][position].accepted <= moment) count = position + 1;
      return count;
    endfunction

    function int prov_settled_before(int id, longint moment);
      int count = 0;
      for (int position = 0; position < prov_updates[id].size(); position++)
        if (prov_updates[id][position].finished < moment) count = position + 1;
      return count;
    endfunction

    function int prov_started_by(int id, longint moment);
      int count = 0;
      for (int position = 0; position < prov_updates[id].size(); position++)
        if (prov_updates[id][position].started <= moment) count = position + 1;
      return count;
    endfunction

    function int max_int(int left, int right);
      return (left > right) ? left : right;
    endfunction

    // Latest values
    function bit [36:0] event_latest(int id);
      return {bei_latest(id), event_value(id, event_updates[id].size())[20:0]};
    endfunction

    function bit [25:0] prov_latest(int id);
      return prov_value(id, prov_updates[id].size());
    endfunction

    function bit settled(int id, longint now);
      return events_settled_before(id, now) == event_updates[id].size() &&
             prov_settled_before(id, now) == prov_updates[id].size() &&
             fields[id].size() == 1 && !state_unknown[id] && !prov_unknown[id];
    endfunction

    // ---------------------------------------------------------------------------
    // Counter contributions
    // ---------------------------------------------------------------------------

    function void contribute(int counter, int amount, bit certain, longint early, longint late,
                             bit [12:0] location = '0);
      contribution_t entry;
      entry.amount   = amount;
      entry.certain  = certain;
      entry.early    = early;
      entry.late     = late;
      entry.location = location;
      contributions[counter].push_back(entry);
    endfunction

    function void uncorrectable_found(bit certain, longint early, longint late, bit [11:0] location);
      contribute(COUNTER_ECC_UNCORRECTABLE, 1, certain, early, late, {1'b1, location});
    endfunction

    function void counter_cleared(int counter, longint started, longint finished);
      clear_started[counter]  = started;
      clear_finished[counter] = finished;
    endfunction

    function void counter_range(int counter, longint started, longint finished,
                                output longint minimum, output longint maximum);
      minimum = 0;
      maximum = 0;
      for (int position = 0; position < contributions[counter].size(); position++) begin
        contribution_t entry = contributions[counter][position];
        if (entry.certain && entry.early > clear_finished[counter] && entry.late < started)
          minimum += entry.amount;
        if (entry.late >= clear_started[counter] && entry.early <= finished)
          maximum += entry.amount;
      end
      if (minimum > 32'hffff_ffff) minimum = 32'hffff_ffff;
      if (maximum > 32'hffff_ffff) maximum = 32'hffff_ffff;
    endfunction

    // ECC_FIRST check
    function void first_check(longint started, longint finished, bit [31:0] observed);
      longint earliest_certain = TIME_NEVER;
      bit     possible = 1'b0;
      bit     matched  = 1'b0;

      for (int position = 0; position < contributions[COUNTER_ECC_UNCORRECTABLE].size(); position++) begin
        contribution_t entry = contributions[COUNTER_ECC_UNCORRECTABLE][position];
        if (entry.certain && entry.early > clear_finished[COUNTER_ECC_FIRST] && entry.late < started)
          if (entry.late < earliest_certain) earliest_certain = entry.late;
      end

      for (int position = 0; position < contributions[COUNTER_ECC_UNCORRECTABLE].size(); position++) begin
        contribution_t entry = contributions[COUNTER_ECC_UNCORRECTABLE][position];
        if (entry.late >= clear_started[COUNTER_ECC_FIRST] && entry.early <= finished &&
            entry.early <= earliest_certain) begin
          possible = 1'b1;
          if (observed == {1'b1, 11'b0, entry.location[11:8], 8'b0, entry.location[7:0]}) matched = 1'b1;
        end
      end

      if (observed == 32'b0) begin
        if (earliest_certain != TIME_NEVER)
          fail($sformatf("ECC_FIRST reads 0 although an uncorrectable word was certainly found"));
      end else if (!matched) begin
        if (possible) fail($sformatf("ECC_FIRST reads %08h, which is not the first uncorrectable word found", observed));
        else fail($sformatf("ECC_FIRST reads %08h although no uncorrectable word was found", observed));
      end
    endfunction

    function void counter_read(int counter, longint started, longint finished, bit [31:0] observed);
      counter_check_t check;
      check.counter  = counter;
      check.started  = started;
      check.finished = finished;
      check.observed = observed;
      counter_checks.push_back(check);
      checks_due = 1'b1;
    endfunction

    function void resolve_counter_checks(longint now);
      for (int position = 0; position < counter_checks.size(); ) begin
        counter_check_t check = counter_checks[position];
        if (phase_known && check.finished + 2 >= closed_until) begin
          position++;
          continue;
        end
        counters_checked++;
        if (check.counter == COUNTER_ECC_FIRST) begin
          first_check(check.started, check.finished, check.observed);
        end else begin
          longint minimum, maximum;
          counter_range(check.counter, check.started, check.finished, minimum, maximum);
          if (verbose)
            $display("counter %0d at cycles %0d to %0d reads %0d, expected %0d to %0d", check.counter,
                     check.started, check.finished, check.observed, minimum, maximum);
          if (check.observed < minimum || check.observed > maximum)
            fail($sformatf("counter %0d reads %0d, expected %0d to %0d", check.counter,
                           check.observed, minimum, maximum));
        end
        counter_checks.delete(position);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Events
    // ---------------------------------------------------------------------------

    // Accepted event
    function bit event_accepted(bit [63:0] word, longint now);
      int id;
      event_update_t update;

      if (!event_valid(word)) begin
        contribute(COUNTER_EVENTS_INVALID, 1, 1'b1, now, now + EVENT_BOUND);
        return 1'b0;
      end

      id = reference_id(word[59:48]);
      update.word     = word;
      update.accepted = now;
      update.dropped  = 1'b0;

      if (id_level(id) != LEVEL_HO && state_ecc[id] == ECC_DOUBLE && !state_unknown[id]) begin
        update.dropped = 1'b1;
        uncorrectable_found(1'b1, now, now + EVENT_BOUND, ecc_location(id, 1'b0));
      end else begin
        contribute(COUNTER_EVENTS_APPLIED, 1, 1'b1, now, now + EVENT_BOUND);
        if (id_level(id) != LEVEL_HO && state_ecc[id] == ECC_SINGLE) begin
          state_writer(id, now, now + EVENT_BOUND);
          if (now < state_event_hit[id]) state_event_hit[id] = now;
        end
      end

      event_updates[id].push_back(update);
      return 1'b1;
    endfunction

    // All events applied
    function void events_applied_by(longint moment);
      for (int id = 0; id < ODU_COUNT; id++) begin
        int count = events_accepted_by(id, moment - 1);
        if (state_ecc[id] == ECC_SINGLE && state_event_hit[id] < moment)
          state_writer(id, state_clear_early[id], moment);
        event_known[id] = max_int(event_known[id], count);
        foreach (open_sweeps[position]) begin
          sweep_record record = open_sweeps[position];
          if (record.start > moment) record.event_known[id] = max_int(record.event_known[id], count);
        end
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Sweep evaluation
    // ---------------------------------------------------------------------------

    // The command of HO 0 is the first of every sweep, so its arrival marks
    // the frame phase.
    function void set_phase(longint arrival);
      phase_known = 1'b1;
      phase       = arrival;
      next_sweep  = 0;
      last_closed = -1;
      open_new_sweep();
    endfunction

    function longint sweep_mark(int number);
      return phase + longint'(number) * FRAME_CYCLES;
    endfunction

    function void open_new_sweep();
      sweep_record record = new();
      record.number = next_sweep;
      record.start  = sweep_mark(next_sweep) - SWEEP_LEAD;
      record.finish = sweep_mark(next_sweep + 1);
      for (int id = 0; id < ODU_COUNT; id++) begin
        record.event_known[id] = event_known[id];
        record.prov_known[id]  = prov_known[id];
      end
      open_sweeps.push_back(record);
      next_sweep++;
    endfunction

    // Sweep close time
    function longint close_time(sweep_record record);
      longint span = sweep_bound + 64;
      if (span > FRAME_CYCLES + SWEEP_LEAD + SWEEP_LO_LATE) span = FRAME_CYCLES + SWEEP_LEAD + SWEEP_LO_LATE;
      return record.start + span;
    endfunction

    // Lanes idle
    function bit quiet(longint now);
      return phase_known && (open_sweeps.size() == 0 || open_sweeps[0].start > now);
    endfunction

    function void command_arrived(int port, longint now, bit [31:0] word);
      int id = reference_id(word[11:0]);
      int number;
      bit placed = 1'b0;

      if (!phase_known) begin
        if (port == 0 && word[11:0] == 12'h000) begin
          set_phase(now);
        end else begin
          fail($sformatf("cmd%0d: command %s before the frame phase is known", port, command_text(word)));
          return;
        end
      end

      number = int'((now - (phase - SWEEP_CLASSIFY)) / FRAME_CYCLES);
      if (word[11:10] == 2'd2 && now < sweep_mark(number) + SWEEP_LO_LATE) number--;

      if (word[11:0] == 12'h000 && port == 0) begin
        longint offset = now - sweep_mark(number);
        if (offset < -frame_slip_limit || offset > frame_slip_limit)
          fail($sformatf("cmd0: HO 0 command %0d cycles off its frame mark", offset));
      end

      foreach (open_sweeps[position]) begin
        if (open_sweeps[position].number == number) begin
          sweep_record record = open_sweeps[position];
          record.commands[port].push_back(word);
          record.arrivals[port].push_back(now);
          placed = 1'b1;
        end
      end
      if (!placed)
        fail($sformatf("cmd%0d: command %s at cycle %0d belongs to no open sweep (%0d)", port,
                       command_text(word), now, number));
    endfunction

    function void clock(longint now);
      if (phase_known) begin
        while (sweep_mark(next_sweep) - SWEEP_LEAD <= now) open_new_sweep();
        while (open_sweeps.size() > 0 && now >= close_time(open_sweeps[0])) close_sweep(1'b0);
      end else begin
        closed_until = now;
      end
      if (checks_due || !phase_known) begin
        resolve_fields_checks(now, 1'b0);
        resolve_counter_checks(now);
        checks_due = 1'b0;
      end
    endfunction

    function bit parent_results(int parent, ref bit results[2]);
      results[0] = 1'b0;
      results[1] = 1'b0;
      if (parent < 0) begin
        results[0] = 1'b1;
        return 1'b1;
      end
      for (int position = 0; position < fields[parent].size(); position++) results[fields[parent][position][9]] = 1'b1;
      return 1'b1;
    endfunction

    // A sweep that has started but is not closed may already have written
    // the word back, so a single error may be gone.
    function bit open_sweep_writer(int id, longint late);
      return open_sweeps.size() > 0 && open_sweeps[0].start <= late && prov_latest(id)[0];
    endfunction

    // ECC kind in a window, -1 when possibly corrected
    function int state_ecc_seen(int id, longint early, longint late);
      if (state_ecc[id] != ECC_SINGLE) return state_ecc[id];
      if (state_clear_late[id] < early) return ECC_CLEAN;
      if (state_clear_early[id] > late && !open_sweep_writer(id, late)) return ECC_SINGLE;
      return -1;
    endfunction

    function int prov_ecc_seen(int id, longint early, longint late);
      if (prov_ecc[id] != ECC_SINGLE) return prov_ecc[id];
      if (prov_clear_late[id] < early) return ECC_CLEAN;
      if (prov_clear_early[id] > late && !open_sweep_writer(id, late)) return ECC_SINGLE;
      return -1;
    endfunction

    // Whole elements are rewritten, because Verilator drops member writes
    // into queue elements.
    function void reshape(int position, longint early, longint late, bit keep_certain, bit make_certain = 1'b0);
      contribution_t entry = contributions[COUNTER_ECC_CORRECTED][position];
      entry.early   = early;
      entry.late    = late;
      entry.certain = make_certain || (entry.certain && keep_certain);
      contributions[COUNTER_ECC_CORRECTED][position] = entry;
    endfunction

    // A single error is corrected and counted once, by the first writer that
    // reads it, so every writer only narrows one shared contribution.
    function void state_writer(int id, longint early, longint late);
      if (state_fix[id] < 0) begin
        contribute(COUNTER_ECC_CORRECTED, 1, 1'b1, early, late);
        state_fix[id] = contributions[COUNTER_ECC_CORRECTED].size() - 1;
      end
      if (early < state_clear_early[id]) state_clear_early[id] = early;
      if (late < state_clear_late[id]) state_clear_late[id] = late;
      reshape(state_fix[id], state_clear_early[id], state_clear_late[id], 1'b1);
    endfunction

    function void prov_writer(int id, longint early, longint late);
      if (prov_fix[id] < 0) begin
        contribute(COUNTER_ECC_CORRECTED, 1, 1'b1, early, late);
        prov_fix[id] = contributions[COUNTER_ECC_CORRECTED].size() - 1;
      end
      if (early < prov_clear_early[id]) prov_clear_early[id] = early;
      if (late < prov_clear_late[id]) prov_clear_late[id] = late;
      reshape(prov_fix[id], prov_clear_early[id], prov_clear_late[id], 1'b1);
    endfunction

    // Error still stored
    function void uncorrected_at(int id, bit provisioning, longint moment);
      if (provisioning) begin
        prov_clear_early[id] = moment;
        if (prov_fix[id] >= 0) reshape(prov_fix[id], moment, prov_clear_late[id], 1'b1, 1'b1);
      end else begin
        state_clear_early[id] = moment;
        if (state_fix[id] >= 0) reshape(state_fix[id], moment, state_clear_late[id], 1'b1, 1'b1);
      end
    endfunction

    function void state_ecc_reset(int id, int kind, bit [63:0] code);
      state_ecc[id] = kind;
      state_raw[id] = code;
      state_clear_early[id] = TIME_NEVER;
      state_clear_late[id]  = TIME_NEVER;
      state_fix[id] = -1;
      state_event_hit[id] = TIME_NEVER;
    endfunction

    function void prov_ecc_reset(int id, int kind, bit [63:0] code);
      prov_ecc[id] = kind;
      prov_raw[id] = code;
      prov_clear_early[id] = TIME_NEVER;
      prov_clear_late[id]  = TIME_NEVER;
      prov_fix[id] = -1;
    endfunction

    function void settle_ecc_kinds(int id, longint now);
      if (state_ecc[id] == ECC_SINGLE && state_clear_late[id] < now) state_ecc_reset(id, ECC_CLEAN, '0);
      if (prov_ecc[id] == ECC_SINGLE && prov_clear_late[id] < now) prov_ecc_reset(id, ECC_CLEAN, '0);
    endfunction

    // Observation 0 none, 1 command, 2 unknown
    function void visit(sweep_record record, int id, int observation, bit [31:0] word, longint arrival);
      int        level = id_level(id);
      int        event_low, event_high, prov_low, prov_high;
      bit [9:0]  next_fields[$];
      int        event_seen = -1;
      int        prov_seen  = -1;
      bit        uncorrectable_any = 1'b0;
      bit        in_service_any    = 1'b0;
      bit        in_service_all    = 1'b1;
      bit [25:0] prov_candidate;
      longint    window_late = record.start + SWEEP_LEAD + sweep_bound;
      int        state_kind, prov_kind;

      if (state_unknown[id] || prov_unknown[id]) begin
        if (observation == 1)
          fail($sformatf("sweep %0d: command %s for an ODU whose words are not known",
                         record.number, command_text(word)));
        return;
      end

      event_low  = max_int(record.event_known[id], events_settled_before(id, record.start));
      event_high = events_accepted_by(id, record.finish);
      prov_low   = max_int(record.prov_known[id], prov_settled_before(id, record.start));
      prov_high  = prov_started_by(id, record.finish);
      if (event_high < event_low) event_high = event_low;
      if (prov_high < prov_low)   prov_high = prov_low;

      state_kind = (level == LEVEL_HO) ? ECC_CLEAN : state_ecc_seen(id, record.start, window_late);
      prov_kind  = (level == LEVEL_HO) ? ECC_CLEAN : prov_ecc_seen(id, record.start, window_late);

      for (int prov_count = prov_low; prov_count <= prov_high; prov_count++) begin
        prov_candidate = prov_value(id, prov_count);
        for (int event_count = event_low; event_count <= event_high; event_count++) begin
          bit [36:0] events = event_value(id, event_count);
          for (int position = 0; position < fields[id].size(); position++) begin
            bit [9:0] old_fields = fields[id][position];
            bit       results[2];
            int       parent = parent_id(id, prov_candidate);
            void'(parent_results(parent, results));
            for (int result = 0; result < 2; result++) begin
              bit [9:0] new_fields;
              bit       push;
              bit       consistent;
              if (!results[result]) continue;

              if (state_kind == ECC_DOUBLE || prov_kind == ECC_DOUBLE) begin
                new_fields = old_fields;
                push = 1'b0;
                uncorrectable_any = 1'b1;
              end else if (!prov_candidate[0]) begin
                new_fields = old_fields;
                new_fields[9] = 1'b0;
                push = 1'b0;
                in_service_all = 1'b0;
              end else begin
                new_fields = visit_fields(level, prov_candidate, events, result[0]);
                push = new_fields[6:4] != old_fields[6:4];
                in_service_any = 1'b1;
              end

              if (observation == 0)      consistent = !push;
              else if (observation == 1) consistent = push && command_word(id, new_fields) == word;
              else                       consistent = 1'b1;

              if (consistent) begin
                bit seen_before = 1'b0;
                foreach (next_fields[index]) if (next_fields[index] == new_fields) seen_before = 1'b1;
                if (!seen_before) next_fields.push_back(new_fields);
                if (event_seen < 0 || event_count < event_seen) event_seen = event_count;
                if (prov_seen < 0 || prov_count < prov_seen) prov_seen = prov_count;
              end
            end
          end
        end
      end

      if (next_fields.size() == 0) begin
        string seen;
        string expected = "";
        bit [36:0] events = event_value(id, event_high);
        bit [25:0] prov_now = prov_value(id, prov_high);
        bit results[2];
        void'(parent_results(parent_id(id, prov_now), results));
        if (prov_now[0] && state_kind != ECC_DOUBLE && prov_kind != ECC_DOUBLE)
          expected = command_text(command_word(id, visit_fields(level, prov_now, events, results[1])));
        if (observation == 1)
          seen = $sformatf("command %s on cmd%0d at cycle %0d", command_text(word), id_lane(id), arrival);
        else
          seen = $sformatf("no command on cmd%0d in cycles %0d to %0d", id_lane(id), record.start, record.finish);
        fail($sformatf("sweep %0d: %s for ref %03h; the latest state expects %s (stored %s)",
                       record.number, seen, id_reference(id), expected == "" ? "no command" : expected,
                       fields_text(fields[id][0])));
        if (observation == 1) begin
          fields[id].delete();
          fields[id].push_back({word[21], word[21], word[20], word[14:12], word[19:16]});
        end
      end else begin
        if (next_fields != fields[id]) begin
          previous_fields[id] = fields[id];
          previous_number[id] = record.number;
        end
        fields[id] = next_fields;
        if (event_seen > event_known[id]) event_known[id] = event_seen;
        if (prov_seen > prov_known[id]) prov_known[id] = prov_seen;
        if (observation == 1 && first_action[id] < 0) first_action[id] = int'(word[14:12]);
      end

      // Lane ECC findings
      if (level != LEVEL_HO) begin
        bit certain_service = in_service_any && in_service_all && !uncorrectable_any;
        if (state_kind == ECC_DOUBLE)
          uncorrectable_found(1'b1, record.start, window_late, ecc_location(id, 1'b0));
        if (prov_kind == ECC_DOUBLE)
          uncorrectable_found(1'b1, record.start, window_late, ecc_location(id, 1'b1));
        if (state_kind != ECC_CLEAN && state_kind != ECC_DOUBLE) begin
          if (certain_service) state_writer(id, record.start, window_late);
          else contribute(COUNTER_ECC_CORRECTED, 1, 1'b0, record.start, window_late);
        end
        if (prov_kind != ECC_CLEAN && prov_kind != ECC_DOUBLE) begin
          if (certain_service) prov_writer(id, record.start, window_late);
          else contribute(COUNTER_ECC_CORRECTED, 1, 1'b0, record.start, window_late);
        end
      end
    endfunction

    function void close_sweep(bit cut);
      sweep_record record = open_sweeps.pop_front();

      for (int level = LEVEL_HO; level <= LEVEL_LO; level++) begin
        for (int lane = 0; lane < 2; lane++) begin
          int first = (level == LEVEL_HO) ? 0 : (level == LEVEL_MO) ? 8 : 72;
          int last  = (level == LEVEL_HO) ? 8 : (level == LEVEL_MO) ? 72 : LANE_LENGTH;
          for (int position = first; position < last; position++) begin
            int id = lane_id(lane, position);
            int observation = cut ? 2 : 0;
            bit [31:0] word = '0;
            longint    arrival = 0;

            // Stray commands
            while (record.commands[lane].size() > 0) begin
              int head = reference_id(record.commands[lane][0][11:0]);
              if (head >= 0 && id_lane(head) == lane &&
                  (id_level(head) > level || (id_level(head) == level && id_order(head) >= position)))
                break;
              fail($sformatf("sweep %0d cmd%0d: command %s at cycle %0d is out of order, on the wrong port or invalid",
                             record.number, lane, command_text(record.commands[lane][0]), record.arrivals[lane][0]));
              void'(record.commands[lane].pop_front());
              void'(record.arrivals[lane].pop_front());
            end

            if (record.commands[lane].size() > 0 &&
                reference_id(record.commands[lane][0][11:0]) == id) begin
              observation = 1;
              word = record.commands[lane].pop_front();
              arrival = record.arrivals[lane].pop_front();
              commands_checked++;
            end
            visit(record, id, observation, word, arrival);
          end
        end
      end

      for (int lane = 0; lane < 2; lane++)
        while (record.commands[lane].size() > 0) begin
          fail($sformatf("sweep %0d cmd%0d: command %s at cycle %0d was not expected", record.number, lane,
                         command_text(record.commands[lane].pop_front()), record.arrivals[lane].pop_front()));
        end

      for (int id = 0; id < ODU_COUNT; id++) begin
        settle_ecc_kinds(id, record.finish + WRITE_DRAIN);
        if (open_sweeps.size() > 0) begin
          sweep_record next = open_sweeps[0];
          next.event_known[id] = max_int(next.event_known[id], event_known[id]);
          next.prov_known[id]  = max_int(next.prov_known[id], prov_known[id]);
        end
      end

      foreach (fields_checks[position]) begin
        fields_check check = fields_checks[position];
        check.add(fields[check.id]);
      end

      last_closed  = record.number;
      closed_until = record.finish - SWEEP_LEAD;
      checks_due   = 1'b1;
      if (!cut) sweeps_closed++;
    endfunction

    // ---------------------------------------------------------------------------
    // Sweep fields seen by readers
    // ---------------------------------------------------------------------------

    function void fields_read(int id, longint started, longint finished, bit [9:0] observed,
                              bit [9:0] mask, string what);
      fields_check check = new();
      check.id       = id;
      check.started  = started;
      check.finished = finished;
      check.observed = observed;
      check.mask     = mask;
      check.what     = what;
      check.add(fields[id]);
      if (previous_number[id] >= 0 && previous_number[id] == last_closed) check.add(previous_fields[id]);
      fields_checks.push_back(check);
      checks_due = 1'b1;
    endfunction

    function void resolve_fields_checks(longint now, bit flush);
      for (int position = 0; position < fields_checks.size(); ) begin
        fields_check check = fields_checks[position];
        bit matched = 1'b0;

        if (phase_known && !flush && check.finished + SWEEP_LEAD >= closed_until) begin
          position++;
          continue;
        end

        if (!state_unknown[check.id]) begin
          if (flush) check.candidates.push_back(FIELDS_AFTER_INIT);
          foreach (check.candidates[index])
            if ((check.candidates[index] & check.mask) == (check.observed & check.mask)) matched = 1'b1;
          fields_checked++;
          if (!matched)
            fail($sformatf("%s of ref %03h at cycles %0d to %0d reads %s, expected %s", check.what,
                           id_reference(check.id), check.started, check.finished,
                           fields_text(check.observed & check.mask), fields_text(check.candidates[0] & check.mask)));
        end
        fields_checks.delete(position);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // BEI counts
    // ---------------------------------------------------------------------------

    // Each candidate holds the counts stored after a consume or a write, and
    // the number of events of the ODU applied before it. Events from there on
    // add their counts in order. A response picks the candidates, and the
    // events applied before its read, that give exactly the returned counts,
    // so every count comes out once, whichever response an event in flight
    // falls to.
    function void bei_reset(int id, bit [15:0] stored);
      bei_candidate_t start;
      start.applied = 0;
      start.stored  = stored;
      bei_candidates[id].delete();
      bei_candidates[id].push_back(start);
      bei_unknown[id]     = 1'b0;
      bei_dirty_from[id]  = 0;
      bei_dirty_until[id] = 0;
    endfunction

    function bit [15:0] bei_after(int id, bit [15:0] stored, int first, int last);
      for (int position = first; position < last && position < event_updates[id].size(); position++)
        if (!event_updates[id][position].dropped)
          stored = bei_add(stored, event_updates[id][position].word);
      return stored;
    endfunction

    // Latest counts, for words that the bench writes back whole
    function bit [15:0] bei_latest(int id);
      bei_candidate_t first;
      if (bei_unknown[id] || bei_candidates[id].size() == 0) return '0;
      first = bei_candidates[id][0];
      return bei_after(id, first.stored, first.applied, event_updates[id].size());
    endfunction

    // Responses to requests sampled in a dirty span are not checked, and
    // the first checked response after it takes the counts as it finds them.
    function void bei_dirty(int id, longint first, longint last);
      if (bei_dirty_until[id] > bei_dirty_from[id] && first <= bei_dirty_until[id] + REQUEST_SPACING) begin
        if (first < bei_dirty_from[id]) bei_dirty_from[id] = first;
        if (last > bei_dirty_until[id]) bei_dirty_until[id] = last;
      end else begin
        bei_dirty_from[id]  = first;
        bei_dirty_until[id] = last;
      end
    endfunction

    function bit bei_is_dirty(int id, longint request);
      return request >= bei_dirty_from[id] && request < bei_dirty_until[id];
    endfunction

    function void bei_push(int applied, bit [15:0] stored);
      bei_candidate_t entry;
      foreach (bei_next[index]) if (bei_next[index].applied == applied && bei_next[index].stored == stored) return;
      entry.applied = applied;
      entry.stored  = stored;
      bei_next.push_back(entry);
    endfunction

    // Request sampled outside reset, in init too. A request breaks a rule
    // when the same ODU was requested in the last 7 cycles, or an MO or LO
    // ODU of the same SRAM in the cycle before, and it is counted once.
    // Requests that broke a rule stay in the history, and they read and
    // consume nothing, so they leave every count as it was.
    function bit backward_request(longint now, bit [11:0] odu);
      backward_request_t entry;
      int id = reference_id(odu);
      bit breaks = 1'b0;

      while (recent_requests.size() > 0 && recent_requests[0].sampled <= now - 2 * REQUEST_SPACING)
        void'(recent_requests.pop_front());
      if (id < 0) return 1'b0;

      foreach (recent_requests[position]) begin
        backward_request_t earlier = recent_requests[position];
        if (earlier.sampled <= now - REQUEST_SPACING) continue;
        if (earlier.id == id || (earlier.sampled == now - 1 && same_sram(earlier.id, id))) breaks = 1'b1;
      end

      if (breaks) begin
        contribute(COUNTER_BACKWARD_CONFLICTS, 1, 1'b1, now, now + REQUEST_SPACING);
        conflicts_seen++;
      end else begin
        bei_last_request[id] = now;
        bei_known_at_request[id] = event_known[id];
      end

      entry.sampled = now;
      entry.id      = id;
      entry.breaks  = breaks;
      recent_requests.push_back(entry);
      return breaks;
    endfunction

    function bit request_broke(longint sampled);
      foreach (recent_requests[position])
        if (recent_requests[position].sampled == sampled) return recent_requests[position].breaks;
      return 1'b0;
    endfunction

    // Counts of a response without an error, with the consume that follows
    function void backward_bei(longint request, int id, bit [15:0] bei);
      int known        = (bei_known_at_request[id] < event_known[id]) ? bei_known_at_request[id] : event_known[id];
      int low          = max_int(known, events_settled_before(id, request + READ_EARLY));
      int high         = max_int(low, events_accepted_by(id, request + READ_LATE));
      int consume_high = max_int(high, events_accepted_by(id, request + CONSUME_SEEN));
      int seen_least   = -1;
      bit resync;

      if (bei_is_dirty(id, request)) begin
        bei_unknown[id] = 1'b1;
        bei_skipped++;
        return;
      end

      bei_next.delete();
      if (!bei_unknown[id]) begin
        foreach (bei_candidates[id][index]) begin
          bei_candidate_t candidate = bei_candidates[id][index];
          int first = max_int(candidate.applied, low);
          for (int seen = first; seen <= max_int(first, high); seen++) begin
            bit [15:0] stored = bei_after(id, candidate.stored, candidate.applied, seen);
            if (bei_returned(stored) != bei) continue;
            if (seen_least < 0 || seen < seen_least) seen_least = seen;
            for (int consumed = seen; consumed <= max_int(seen, consume_high); consumed++)
              bei_push(consumed, bei_consume(bei_after(id, stored, seen, consumed), bei));
          end
        end
        bei_checked++;
        if (bei_next.size() == 0) begin
          bei_candidate_t first = bei_candidates[id][0];
          fail($sformatf("backward: ref %03h BEI %04h, expected %04h (%0d events possibly in flight)",
                         id_reference(id), bei,
                         bei_returned(bei_after(id, first.stored, first.applied, max_int(first.applied, low))),
                         high - low));
        end
      end

      // Counts as found, after a dirty span or a mismatch. A level that
      // returned 8 may have kept up to 7, so such a response leaves the
      // counts unknown until the next one.
      resync = bei_next.size() == 0;
      if (resync) begin
        for (int level = 0; level < 4; level++)
          if (bei[4 * level +: 4] >= 4'(BEI_RETURN_MAX)) begin
            bei_unknown[id] = 1'b1;
            return;
          end
        for (int seen = low; seen <= high; seen++)
          for (int consumed = seen; consumed <= consume_high; consumed++)
            bei_push(consumed, bei_consume(bei_after(id, bei, seen, consumed), bei));
      end else if (seen_least > event_known[id]) begin
        event_known[id] = seen_least;
      end

      if (bei_next.size() > BEI_CANDIDATES) begin
        bei_unknown[id] = 1'b1;
        return;
      end
      bei_candidates[id] = bei_next;
      bei_unknown[id] = 1'b0;
    endfunction

    // Counts that a read in a window may return
    function bit bei_possible(int id, bit [15:0] value, int low, int high);
      foreach (bei_candidates[id][index]) begin
        bei_candidate_t candidate = bei_candidates[id][index];
        int first = max_int(candidate.applied, low);
        for (int seen = first; seen <= max_int(first, high); seen++)
          if (bei_after(id, candidate.stored, candidate.applied, seen) == value) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit bei_quiet(int id, longint started);
      return !bei_unknown[id] && bei_last_request[id] + CONSUME_LATE < started &&
             !(bei_dirty_until[id] > started - CONSUME_LATE);
    endfunction

    // A consume writes the corrected word under a fresh code, so the error
    // is gone once it lands. The backward read has counted it already, and a
    // later writer that was to count it may now find the word clean.
    function void state_consumed(int id, longint early, longint late);
      if (early < state_clear_early[id]) state_clear_early[id] = early;
      if (late < state_clear_late[id]) state_clear_late[id] = late;
      if (state_fix[id] >= 0) reshape(state_fix[id], state_clear_early[id], state_clear_late[id], 1'b0);
    endfunction

    // A backward read made during a raw write of its word may have found the
    // new single error, counted it and repaired it by its consume.
    function void state_consumer_possible(int id, longint early, longint read_late);
      contribute(COUNTER_ECC_CORRECTED, 1, 1'b0, early, read_late);
      if (state_fix[id] < 0) begin
        contribute(COUNTER_ECC_CORRECTED, 1, 1'b0, early, TIME_NEVER - 1);
        state_fix[id] = contributions[COUNTER_ECC_CORRECTED].size() - 1;
      end
      if (early < state_clear_early[id]) state_clear_early[id] = early;
      reshape(state_fix[id], state_clear_early[id], state_clear_late[id], 1'b0);
    endfunction

    // An indirect write of a state word lands somewhere in its access, so a
    // response read around it is not checked.
    function void state_write_started(int id, longint now);
      bei_dirty(id, now - CONSUME_LATE, TIME_NEVER);
    endfunction

    function void state_write_finished(int id, longint now);
      if (bei_dirty_until[id] == TIME_NEVER) bei_dirty_until[id] = now + 2;
    endfunction

    // ---------------------------------------------------------------------------
    // Backward port
    // ---------------------------------------------------------------------------

    // Response outside reset and init
    function void backward_response(longint request, bit [11:0] odu, bit error,
                                    bit [3:0] bdi, bit [15:0] bei);
      int id = reference_id(odu);
      int kind;
      longint read_early = request + READ_EARLY;
      longint read_late  = request + READ_LATE;

      responses_checked++;
      if (id >= 0 && request_broke(request)) begin
        if (!error || bdi != 0 || bei != 0)
          fail($sformatf("backward: ref %03h broke a spacing rule but was answered without bwd_rsp_err and zero data (bdi %b bei %04h)",
                         odu, bdi, bei));
        contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, request + 4, request + 6);
        return;
      end
      if (id < 0) begin
        if (!error || bdi != 0 || bei != 0)
          fail($sformatf("backward: invalid ref %03h answered without bwd_rsp_err and zero data", odu));
        contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, request + 4, request + 6);
        return;
      end

      if (state_unknown[id]) begin
        if (error) contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, request + 4, request + 6);
        bei_unknown[id] = 1'b1;
        return;
      end

      kind = (id_level(id) == LEVEL_HO) ? ECC_CLEAN : state_ecc_seen(id, read_early, read_late);

      if (kind == ECC_DOUBLE) begin
        if (!error || bdi != 0 || bei != 0)
          fail($sformatf("backward: ref %03h has an uncorrectable word but no bwd_rsp_err", odu));
        uncorrectable_found(1'b1, read_early, read_late, ecc_location(id, 1'b0));
        contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, request + 4, request + 6);
        return;
      end

      if (error) begin
        fail($sformatf("backward: ref %03h answered with bwd_rsp_err", odu));
        contribute(COUNTER_BACKWARD_ERRORS, 1, 1'b1, request + 4, request + 6);
        return;
      end

      if (kind != ECC_CLEAN) begin
        contribute(COUNTER_ECC_CORRECTED, 1, kind == ECC_SINGLE, read_early, read_late);
        if (bei != 0) state_consumed(id, read_early, request + CONSUME_LATE);
      end

      backward_bei(request, id, bei);
      fields_read(id, read_early, read_late, {6'b0, bdi}, 10'h00f, "backward BDI");
    endfunction

    // ---------------------------------------------------------------------------
    // Indirect access
    // ---------------------------------------------------------------------------

    function int space_level(int space);
      case (space)
        SPACE_LO_PROV, SPACE_LO_STATE: return LEVEL_LO;
        SPACE_MO_MAP, SPACE_MO_STATE:  return LEVEL_MO;
        SPACE_HO_PROV, SPACE_HO_STATE: return LEVEL_HO;
        default:                       return -1;
      endcase
    endfunction

    function bit space_is_prov(int space);
      return space == SPACE_LO_PROV || space == SPACE_MO_MAP || space == SPACE_HO_PROV;
    endfunction

    function int code_bits(int space);
      return (space == SPACE_LO_PROV) ? 32 : 64;
    endfunction

    // Expected indirect result
    function int indirect_expected(int operation, int space, bit [11:0] target, bit [63:0] data);
      int level = space_level(space);
      if (space == SPACE_COUNTERS) begin
        if (operation == OP_RAW_READ || operation == OP_RAW_WRITE) return RESULT_REFUSED;
        if (target >= COUNTER_COUNT) return RESULT_REFUSED;
        return RESULT_OK;
      end
      if (level < 0) return RESULT_REFUSED;
      if (!reference_valid(target) || int'(target[11:10]) != level) return RESULT_REFUSED;
      if (level == LEVEL_HO && (operation == OP_RAW_READ || operation == OP_RAW_WRITE)) return RESULT_REFUSED;
      if (operation == OP_WRITE && space_is_prov(space) && level != LEVEL_HO && data[0]) begin
        if (parent_id(reference_id(target), data[25:0]) < 0) return RESULT_REFUSED;
      end
      return RESULT_OK;
    endfunction

    // Provisioning writes
    function void prov_write_started(int id, bit [25:0] value, longint now);
      prov_update_t update;
      update.value    = value;
      update.started  = now;
      update.finished = TIME_NEVER;
      prov_updates[id].push_back(update);
    endfunction

    function void prov_write_finished(int id, longint now, bit applied);
      int last = prov_updates[id].size() - 1;
      if (last < 0) return;
      if (applied) begin
        prov_update_t update = prov_updates[id][last];
        update.finished = now;
        prov_updates[id][last] = update;
        if (id_level(id) != LEVEL_HO) prov_ecc_reset(id, ECC_CLEAN, '0);
      end else begin
        prov_updates[id].delete(last);
      end
    endfunction

    // The bench writes a whole state word only while the ODU is settled and
    // the lanes are idle, so the write replaces every candidate at once.
    function void state_written(int id, bit [56:0] value, longint finished);
      bit [9:0] kept[$];
      longint   dirty_from = bei_dirty_from[id];
      event_base[id] = value[36:0];
      event_updates[id].delete();
      event_known[id] = 0;
      bei_reset(id, value[36:21]);
      bei_dirty(id, dirty_from, finished + 2);
      if (bei_last_request[id] >= dirty_from) bei_unknown[id] = 1'b1;
      foreach (open_sweeps[position]) begin
        sweep_record record = open_sweeps[position];
        record.event_known[id] = 0;
      end
      for (int position = 0; position < fields[id].size(); position++) begin
        bit [9:0] entry = {fields[id][position][9], value[45:37]};
        bit seen_before = 1'b0;
        foreach (kept[index]) if (kept[index] == entry) seen_before = 1'b1;
        if (!seen_before) kept.push_back(entry);
      end
      fields[id] = kept;
      previous_number[id] = -1;
      state_ecc_reset(id, ECC_CLEAN, '0);
      state_unknown[id] = 1'b0;
    endfunction

    // Settled words
    function bit [56:0] state_word(int id);
      return {11'b0, fields[id][0][8:0], bei_latest(id), event_latest(id)[20:0]};
    endfunction

    function bit [56:0] prov_word(int id);
      return {31'b0, prov_latest(id)};
    endfunction

    // Raw writes
    function void raw_written(int space, int id, bit [63:0] code, longint started, longint finished);
      bit [56:0] data;
      int bits = code_bits(space);
      int kind = ecc_decode(code, bits, data);
      if (space_is_prov(space)) begin
        if (kind != ECC_DOUBLE) begin
          prov_write_started(id, data[25:0], started);
          prov_write_finished(id, finished, 1'b1);
        end
        prov_ecc_reset(id, kind, code);
        prov_unknown[id] = 1'b0;
      end else begin
        if (kind != ECC_DOUBLE) state_written(id, data, finished);
        state_ecc_reset(id, kind, code);
        if (kind == ECC_SINGLE && bei_last_request[id] + READ_LATE >= started) state_consumer_possible(id, started, bei_last_request[id] + READ_LATE);
      end
    endfunction

    // Indirect read data
    function void indirect_read_check(int operation, int space, int id, longint started,
                                      longint finished, int result, bit [63:0] data,
                                      int snapshot_events, int snapshot_prov);
      bit        provisioning = space_is_prov(space);
      int        level = id_level(id);
      int        bits  = code_bits(space);
      int        kind;
      bit [56:0] value;
      bit        raw = operation == OP_RAW_READ;

      if ((provisioning && prov_unknown[id]) || (!provisioning && state_unknown[id])) return;
      reads_checked++;

      if (level == LEVEL_HO) kind = ECC_CLEAN;
      else if (provisioning) kind = prov_ecc_seen(id, started, finished);
      else kind = state_ecc_seen(id, started, finished);

      // Uncorrectable words
      if (kind == ECC_DOUBLE) begin
        bit [63:0] stored = provisioning ? prov_raw[id] : state_raw[id];
        if (!raw && result != RESULT_UNCORRECTABLE)
          fail($sformatf("indirect read of ref %03h space %0d: result %0d, expected UNCORRECTABLE",
                         id_reference(id), space, result));
        if (raw && result != RESULT_OK && result != RESULT_UNCORRECTABLE)
          fail($sformatf("indirect raw read of ref %03h: result %0d", id_reference(id), result));
        if (data != stored)
          fail($sformatf("indirect read of ref %03h space %0d: %016h, expected the stored code word %016h",
                         id_reference(id), space, data, stored));
        uncorrectable_found(!raw, started, finished, ecc_location(id, provisioning));
        return;
      end

      if (raw) begin
        int status = ecc_decode(data, bits, value);
        if (result != RESULT_OK && result != RESULT_CORRECTED)
          fail($sformatf("indirect raw read of ref %03h: result %0d", id_reference(id), result));
        if (kind == ECC_SINGLE && data != (provisioning ? prov_raw[id] : state_raw[id]))
          fail($sformatf("indirect raw read of ref %03h space %0d: %016h, expected the stored word %016h",
                         id_reference(id), space, data, provisioning ? prov_raw[id] : state_raw[id]));
        if (kind == ECC_CLEAN && status != ECC_CLEAN)
          fail($sformatf("indirect raw read of ref %03h space %0d: %016h is not a clean code word",
                         id_reference(id), space, data));
        if (status == ECC_CLEAN && data != ecc_encode(value, bits))
          fail($sformatf("indirect raw read of ref %03h space %0d: %016h, the code of its data is %016h",
                         id_reference(id), space, data, ecc_encode(value, bits)));
        if (kind == -1 && status == ECC_SINGLE && data != (provisioning ? prov_raw[id] : state_raw[id]))
          fail($sformatf("indirect raw read of ref %03h space %0d: %016h is neither stored word",
                         id_reference(id), space, data));
        if (kind == -1 && status == ECC_SINGLE) uncorrected_at(id, provisioning, finished);
        if (bits == 32 && data[63:32] != 0)
          fail($sformatf("indirect raw read of ref %03h: upper word %08h not zero", id_reference(id), data[63:32]));
      end else begin
        value = data[56:0];
        if (kind == ECC_CLEAN && result != RESULT_OK)
          fail($sformatf("indirect read of ref %03h space %0d: result %0d, expected OK",
                         id_reference(id), space, result));
        if (kind == ECC_SINGLE && result != RESULT_CORRECTED)
          fail($sformatf("indirect read of ref %03h space %0d: result %0d, expected CORRECTED",
                         id_reference(id), space, result));
        if (kind == -1 && result != RESULT_OK && result != RESULT_CORRECTED)
          fail($sformatf("indirect read of ref %03h space %0d: result %0d", id_reference(id), space, result));
        if (data[63:57] != 0)
          fail($sformatf("indirect read of ref %03h: bits 63:57 are %h", id_reference(id), data[63:57]));
        if (kind == ECC_SINGLE) contribute(COUNTER_ECC_CORRECTED, 1, 1'b1, started, finished);
        if (kind == -1) contribute(COUNTER_ECC_CORRECTED, 1, 1'b0, started, finished);

        // The specification does not say whether an indirect read writes a
        // corrected word back, so the later correction is counted as possible.
        if (kind != ECC_CLEAN && level != LEVEL_HO) begin
          if (provisioning) begin
            prov_writer(id, started, TIME_NEVER - 1);
            reshape(prov_fix[id], prov_clear_early[id], prov_clear_late[id], 1'b0);
          end else begin
            state_writer(id, started, TIME_NEVER - 1);
            reshape(state_fix[id], state_clear_early[id], state_clear_late[id], 1'b0);
          end
        end
      end

      if (provisioning) begin
        int  low  = max_int(snapshot_prov, prov_settled_before(id, started));
        int  high = prov_started_by(id, finished);
        bit  matched = 1'b0;
        if (value[56:26] != 0)
          fail($sformatf("indirect read of ref %03h: provisioning bits 56:26 are %h", id_reference(id), value[56:26]));
        for (int count = low; count <= high || count == low; count++)
          if (prov_value(id, count) == value[25:0]) matched = 1'b1;
        if (!matched)
          fail($sformatf("indirect read of ref %03h: provisioning %07h, expected %07h", id_reference(id),
                         value[25:0], prov_value(id, high)));
      end else begin
        int  low  = max_int(snapshot_events, events_settled_before(id, started));
        int  high = events_accepted_by(id, finished);
        bit  matched = 1'b0;
        if (value[56:46] != 0)
          fail($sformatf("indirect read of ref %03h: state bits 56:46 are %h", id_reference(id), value[56:46]));
        for (int count = low; count <= high || count == low; count++)
          if (event_value(id, count) == {16'b0, value[20:0]}) matched = 1'b1;
        if (!matched)
          fail($sformatf("indirect read of ref %03h: defect fields %06h, expected %06h", id_reference(id),
                         value[20:0], event_value(id, high)));
        if (bei_quiet(id, started) && !bei_possible(id, value[36:21], low, high))
          fail($sformatf("indirect read of ref %03h: BEI %04h, expected %04h", id_reference(id),
                         value[36:21], bei_latest(id)));
        fields_read(id, started, finished, {1'b0, value[45:37]}, 10'h1ff, "indirect state read");
      end
    endfunction

  endclass

endpackage
