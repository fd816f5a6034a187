// Humenne-L1D reference model
`timescale 1ns/1ps

package humenne_l1d_ref_pkg;

  // Opcodes
  localparam bit [3:0] OP_LOAD = 4'd0;
  localparam bit [3:0] OP_STORE = 4'd1;
  localparam bit [3:0] OP_ADD32 = 4'd2;
  localparam bit [3:0] OP_ADD64 = 4'd3;
  localparam bit [3:0] OP_SMIN32 = 4'd4;
  localparam bit [3:0] OP_SMIN64 = 4'd5;
  localparam bit [3:0] OP_UMIN32 = 4'd6;
  localparam bit [3:0] OP_UMIN64 = 4'd7;
  localparam bit [3:0] OP_SMAX32 = 4'd8;
  localparam bit [3:0] OP_SMAX64 = 4'd9;
  localparam bit [3:0] OP_UMAX32 = 4'd10;
  localparam bit [3:0] OP_UMAX64 = 4'd11;
  localparam bit [3:0] OP_CAS32 = 4'd12;
  localparam bit [3:0] OP_CAS64 = 4'd13;
  localparam bit [3:0] OP_RESERVED14 = 4'd14;
  localparam bit [3:0] OP_RESERVED15 = 4'd15;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h04;
  localparam bit [7:0] REG_FLUSH = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h0C;
  localparam bit [7:0] REG_PARITY_ERRORS = 8'h10;
  localparam bit [7:0] REG_AXI_READ_ERRORS = 8'h14;
  localparam bit [7:0] REG_AXI_WRITE_ERRORS = 8'h18;
  localparam bit [7:0] REG_PARITY_INFO = 8'h1C;
  localparam bit [31:0] ID_VALUE = 32'h4C31_4408;

  localparam int NUM_CORES = 8;
  localparam int NUM_BANKS = 8;

  // Address fields
  function automatic bit [30:0] word_of(bit [33:0] address);
    return address[33:3];
  endfunction

  function automatic bit [27:0] line_of(bit [33:0] address);
    return address[33:6];
  endfunction

  function automatic bit [2:0] bank_of(bit [33:0] address);
    return address[8:6];
  endfunction

  function automatic bit [4:0] set_of(bit [33:0] address);
    return address[13:9];
  endfunction

  function automatic bit [33:0] make_address(bit [19:0] tag, bit [4:0] set, bit [2:0] bank,
                                              bit [2:0] word, bit half);
    return {tag, set, bank, word, half, 2'b00};
  endfunction

  function automatic bit [33:0] line_address(bit [27:0] line);
    return {line, 6'b0};
  endfunction

  function automatic bit is_atomic(bit [3:0] op);
    return op >= OP_ADD32 && op <= OP_CAS64;
  endfunction

  function automatic bit is_reserved(bit [3:0] op);
    return op >= OP_RESERVED14;
  endfunction

  function automatic bit writes_memory(bit [3:0] op);
    return op >= OP_STORE && op <= OP_CAS64;
  endfunction

  function automatic string op_name(bit [3:0] op);
    string names [16] = '{"LOAD", "STORE", "ADD32", "ADD64", "SMIN32", "SMIN64", "UMIN32", "UMIN64",
                          "SMAX32", "SMAX64", "UMAX32", "UMAX64", "CAS32", "CAS64", "RSV14", "RSV15"};
    return names[op];
  endfunction

  // Memory contents before any write
  function automatic bit [63:0] initial_word(bit [30:0] word);
    bit [63:0] value;
    value = {33'h0, word} + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // Random numbers
  // An own generator keeps the stimulus equal in every simulator and
  // independent of how a simulator seeds $urandom.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Memory image
  class memory_image;
    bit [63:0] words [bit [30:0]];

    function bit [63:0] read(bit [30:0] word);
      if (words.exists(word)) return words[word];
      return initial_word(word);
    endfunction

    function void write(bit [30:0] word, bit [63:0] value);
      words[word] = value;
    endfunction

    function bit [255:0] read_beat(bit [27:0] line, bit beat);
      bit [255:0] data;
      for (int k = 0; k < 4; k++) data[64*k +: 64] = read({line, beat, 2'(k)});
      return data;
    endfunction

    function void write_beat(bit [27:0] line, bit beat, bit [255:0] data);
      for (int k = 0; k < 4; k++) write({line, beat, 2'(k)}, data[64*k +: 64]);
    endfunction

    function void copy_line(memory_image source, bit [27:0] line);
      for (int k = 0; k < 8; k++) write({line, 3'(k)}, source.read({line, 3'(k)}));
    endfunction

    function void copy_all(memory_image source);
      words.delete();
      foreach (source.words[word]) words[word] = source.words[word];
    endfunction
  endclass

  // Operation on one word
  function automatic void execute(input bit [3:0] op, input bit half, input bit [7:0] be,
                                  input bit [63:0] old_word, input bit [63:0] wdata,
                                  input bit [63:0] cmpdata, output bit [63:0] new_word,
                                  output bit [63:0] result, output bit error);
    bit [31:0] old_half;
    bit [31:0] operand;
    bit [31:0] new_half;
    old_half = half ? old_word[63:32] : old_word[31:0];
    operand = wdata[31:0];
    new_half = old_half;
    new_word = old_word;
    result = 0;
    error = 0;

    case (op)
      OP_LOAD: result = old_word;
      OP_STORE: begin
        for (int i = 0; i < 8; i++) if (be[i]) new_word[8*i +: 8] = wdata[8*i +: 8];
      end
      OP_ADD64: new_word = old_word + wdata;
      OP_SMIN64: new_word = ($signed(wdata) < $signed(old_word)) ? wdata : old_word;
      OP_UMIN64: new_word = (wdata < old_word) ? wdata : old_word;
      OP_SMAX64: new_word = ($signed(wdata) > $signed(old_word)) ? wdata : old_word;
      OP_UMAX64: new_word = (wdata > old_word) ? wdata : old_word;
      OP_CAS64: new_word = (old_word == cmpdata) ? wdata : old_word;
      OP_ADD32: new_half = old_half + operand;
      OP_SMIN32: new_half = ($signed(operand) < $signed(old_half)) ? operand : old_half;
      OP_UMIN32: new_half = (operand < old_half) ? operand : old_half;
      OP_SMAX32: new_half = ($signed(operand) > $signed(old_half)) ? operand : old_half;
      OP_UMAX32: new_half = (operand > old_half) ? operand : old_half;
      OP_CAS32: new_half = (old_half == cmpdata[31:0]) ? operand : old_half;
      default: error = 1;
    endcase

    // Merge 32-bit results
    if (op inside {OP_ADD32, OP_SMIN32, OP_UMIN32, OP_SMAX32, OP_UMAX32, OP_CAS32}) begin
      result = {32'h0, old_half};
      if (half) new_word[63:32] = new_half;
      else new_word[31:0] = new_half;
    end
    if (op inside {OP_ADD64, OP_SMIN64, OP_UMIN64, OP_SMAX64, OP_UMAX64, OP_CAS64}) result = old_word;
  endfunction

  // Request as the bench issues it
  typedef struct {
    bit [3:0] op;
    bit [33:0] address;
    bit [7:0] be;
    bit [63:0] wdata;
    bit [63:0] cmpdata;
    bit [63:0] mask;
    bit record;
    bit exact;
  } request_t;

  // Expected response of an accepted request
  typedef struct {
    bit [5:0] tag;
    request_t request;
    bit [63:0] data;
    bit error;
    longint accept_cycle;
    longint order;
  } expectation_t;

  // Response kept for a test to judge
  typedef struct {
    int core;
    request_t request;
    bit [63:0] data;
    bit error;
    longint accept_cycle;
    longint response_cycle;
  } observation_t;

  // Reference model and response checker
  class humenne_l1d_ref;
    memory_image image;
    int read_error_lines [bit [27:0]];
    expectation_t outstanding [NUM_CORES][$];
    observation_t observed [$];
    longint order;
    int failures;
    int requests;
    int responses;
    int error_responses;
    int op_count [16];
    bit [63:0] history [bit [30:0]][$];
    int answered_writes [bit [30:0]];

    function new();
      image = new();
      order = 0;
      failures = 0;
      requests = 0;
      responses = 0;
      error_responses = 0;
      foreach (op_count[i]) op_count[i] = 0;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
    endfunction

    function int pending(int core);
      return outstanding[core].size();
    endfunction

    function int pending_all();
      int total = 0;
      for (int core = 0; core < NUM_CORES; core++) total += outstanding[core].size();
      return total;
    endfunction

    // Predict a response at acceptance
    function void accept(int core, bit [5:0] tag, request_t request, longint cycle);
      expectation_t entry;
      bit [63:0] old_word;
      bit [63:0] new_word;
      bit [30:0] word;
      word = word_of(request.address);
      old_word = image.read(word);
      execute(request.op, request.address[2], request.be, old_word, request.wdata,
              request.cmpdata, new_word, entry.data, entry.error);

      // Refill errors leave memory unchanged
      if (read_error_lines.exists(line_of(request.address))) begin
        entry.data = 0;
        entry.error = 1;
      end
      if (!entry.error && request.exact) image.write(word, new_word);
      if (!entry.error && request.exact && writes_memory(request.op)) begin
        if (!history.exists(word)) history[word].push_back(old_word);
        history[word].push_back(new_word);
      end

      for (int i = 0; i < outstanding[core].size(); i++) begin
        if (outstanding[core][i].tag == tag)
          fail($sformatf("core %0d reuses tag %0d while it is outstanding", core, tag));
      end
      entry.tag = tag;
      entry.request = request;
      entry.accept_cycle = cycle;
      entry.order = order++;
      outstanding[core].push_back(entry);
      requests++;
      op_count[request.op]++;
    endfunction

    // Check a response against the oldest matching expectation
    function void respond(int core, bit [5:0] tag, bit [63:0] data, bit error, longint cycle);
      int index = -1;
      expectation_t entry;
      observation_t seen;
      for (int i = 0; i < outstanding[core].size(); i++) begin
        if (index < 0 && outstanding[core][i].tag == tag) index = i;
      end
      if (index < 0) begin
        fail($sformatf("core %0d: response with tag %0d, which has no outstanding request (data %h error %0d)",
                       core, tag, data, error));
        return;
      end
      entry = outstanding[core][index];
      outstanding[core].delete(index);
      responses++;
      if (error) error_responses++;
      if (!error && entry.request.exact && writes_memory(entry.request.op)) begin
        if (answered_writes.exists(word_of(entry.request.address))) answered_writes[word_of(entry.request.address)]++;
        else answered_writes[word_of(entry.request.address)] = 1;
      end

      // Same core, same word: issue order
      for (int i = 0; i < index; i++) begin
        if (word_of(outstanding[core][i].request.address) == word_of(entry.request.address))
          fail($sformatf("core %0d: %s tag %0d to %h answered before the earlier %s tag %0d to the same word",
                         core, op_name(entry.request.op), tag, entry.request.address,
                         op_name(outstanding[core][i].request.op), outstanding[core][i].tag));
      end

      if (entry.request.exact && (((data ^ entry.data) & entry.request.mask) !== 0 || error !== entry.error))
        fail($sformatf("core %0d: %s tag %0d address %h accepted in cycle %0d: response data %h error %0d, expected %h error %0d",
                       core, op_name(entry.request.op), tag, entry.request.address, entry.accept_cycle,
                       data, error, entry.data, entry.error));
      if (error && data !== 0)
        fail($sformatf("core %0d: error response tag %0d carries data %h", core, tag, data));

      if (entry.request.record) begin
        seen.core = core;
        seen.request = entry.request;
        seen.data = data;
        seen.error = error;
        seen.accept_cycle = entry.accept_cycle;
        seen.response_cycle = cycle;
        observed.push_back(seen);
      end
    endfunction

    // Drop requests lost to a core reset
    function void drop_all();
      for (int core = 0; core < NUM_CORES; core++) outstanding[core].delete();
      forget_history();
    endfunction

    function void forget_history();
      history.delete();
      answered_writes.delete();
    endfunction

    // Memory holds every write answered before a point, or a later one of the same word
    function void check_answered(memory_image memory, int answered [bit [30:0]], string what);
      int mismatches = 0;
      foreach (answered[word]) begin
        bit found = 0;
        for (int i = answered[word]; i < history[word].size(); i++)
          if (memory.read(word) === history[word][i]) found = 1;
        if (!found) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("%s: word %h holds %h, which is older than its %0d answered writes", what,
                           {word, 3'b0}, memory.read(word), answered[word]));
        end
      end
    endfunction

    function void report_outstanding();
      for (int core = 0; core < NUM_CORES; core++) begin
        for (int i = 0; i < outstanding[core].size(); i++) begin
          fail($sformatf("core %0d: %s tag %0d to %h accepted in cycle %0d has no response",
                         core, op_name(outstanding[core][i].request.op), outstanding[core][i].tag,
                         outstanding[core][i].request.address, outstanding[core][i].accept_cycle));
        end
      end
    endfunction
  endclass

endpackage
