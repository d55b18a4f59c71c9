// Glaslyn-VIU top-level testbench
`timescale 1ns/1ps

module viu_tb;

  // Limits and fixed numbers
  localparam int PRINT_LIMIT = 25;
  localparam int STOP_ERRORS = 60;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int RESET_CYCLES = 32;
  localparam int LINE_PIXELS = 3840;
  localparam int OVERLAP = 128;
  localparam int LINE_SLOTS = 8192;
  localparam int FLUSH_CYCLES = 32;
  localparam int LATENCY = 280;
  localparam int LATENCY_LIMIT = 288;
  localparam int TUSER_IGNORED = 64;
  localparam int TUSER_TAKEN = 100;
  localparam int APB_PERIOD_PS = 5000;
  localparam int APB_DRIVE_PS = 200;
  localparam int APB_TIMEOUT = 32;
  localparam int APB_ROOM = 8;
  localparam logic [31:0] ID_VALUE = 32'h5649_5501;
  localparam logic [31:0] SEPARATOR = 32'hFFFF_FFFF;

  // Ports
  logic        core_clk;
  logic        s0_axis_tvalid;
  logic [47:0] s0_axis_tdata;
  logic        s0_axis_tuser;
  logic        s0_axis_tlast;
  logic        s1_axis_tvalid;
  logic [47:0] s1_axis_tdata;
  logic        s1_axis_tuser;
  logic        s1_axis_tlast;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        apb_pclk_in;
  logic        apb_pclk_out;
  logic        apb_presetn_in;
  logic        apb_presetn_out;
  logic        frame_rstn_in;
  logic        frame_rstn_out;
  logic [3:0]  apb_psel_in;
  logic [3:0]  apb_psel_out;
  logic        apb_penable_in;
  logic        apb_penable_out;
  logic        apb_pwrite_in;
  logic        apb_pwrite_out;
  logic [11:0] apb_paddr_in;
  logic [11:0] apb_paddr_out;
  logic [31:0] apb_pwdata_in;
  logic [31:0] apb_pwdata_out;
  logic [31:0] apb_prdata_in;
  logic [31:0] apb_prdata_out;
  logic        apb_pready_in;
  logic        apb_pready_out;
  logic        apb_pslverr_in;
  logic        apb_pslverr_out;

  viu dut (
    .core_clk        (core_clk),
    .s0_axis_tvalid  (s0_axis_tvalid),
    .s0_axis_tdata   (s0_axis_tdata),
    .s0_axis_tuser   (s0_axis_tuser),
    .s0_axis_tlast   (s0_axis_tlast),
    .s1_axis_tvalid  (s1_axis_tvalid),
    .s1_axis_tdata   (s1_axis_tdata),
    .s1_axis_tuser   (s1_axis_tuser),
    .s1_axis_tlast   (s1_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .apb_pclk_in     (apb_pclk_in),
    .apb_pclk_out    (apb_pclk_out),
    .apb_presetn_in  (apb_presetn_in),
    .apb_presetn_out (apb_presetn_out),
    .frame_rstn_in   (frame_rstn_in),
    .frame_rstn_out  (frame_rstn_out),
    .apb_psel_in     (apb_psel_in),
    .apb_psel_out    (apb_psel_out),
    .apb_penable_in  (apb_penable_in),
    .apb_penable_out (apb_penable_out),
    .apb_pwrite_in   (apb_pwrite_in),
    .apb_pwrite_out  (apb_pwrite_out),
    .apb_paddr_in    (apb_paddr_in),
    .apb_paddr_out   (apb_paddr_out),
    .apb_pwdata_in   (apb_pwdata_in),
    .apb_pwdata_out  (apb_pwdata_out),
    .apb_prdata_in   (apb_prdata_in),
    .apb_prdata_out  (apb_prdata_out),
    .apb_pready_in   (apb_pready_in),
    .apb_pready_out  (apb_pready_out),
    .apb_pslverr_in  (apb_pslverr_in),
    .apb_pslverr_out (apb_pslverr_out)
  );

  // Types
  typedef enum int {OP_WRITE, OP_READ, OP_READ_ERR, OP_CORE_RESET, OP_APB_RESET, OP_END} op_kind_t;

  typedef struct {
    int          cycle;
    op_kind_t    kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [3:0]  psel;
    int          length;
    int          source_line;
  } op_t;

  typedef struct {
    longint      cycle;
    logic        user;
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    int file;
    int group;
    int index;
  } match_t;

  typedef struct {
    int t0;
    bit frame_first;
    int beats;
    int first_beat;
    int last_beat;
    bit cut;
  } line_t;

  typedef enum int {TB_WAIT_FRAME, TB_IDLE, TB_RUN} timebase_t;

  typedef enum int {M_IDLE, M_SETUP, M_ACCESS} master_t;

  // Run settings
  string  test_name;
  string  case_dir;
  int     period_ps;
  int     core_high_ps;
  int     core_low_ps;
  int     core_drive_ps;
  int     core_sample_ps;
  int     apb_phase_ps;
  longint first_edge_ps;

  // Case data
  logic [103:0] stimulus[$];
  beat_t        expected[2][$];
  int           group_start[2][$];
  int           files;
  op_t          access_ops[$];
  op_t          core_reset_ops[$];
  op_t          apb_reset_ops[$];
  int           end_cycle;

  // Run state
  int  cycle = -RESET_CYCLES - 1;
  int  errors;
  int  printed;
  bit  finished;

  // Convert times
  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint cycle_start_ps(int core_cycle);
    return first_edge_ps + longint'(core_cycle + RESET_CYCLES) * period_ps;
  endfunction

  // Report a failure with a print limit
  function automatic void fail(string text);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      printed++;
      if (printed == PRINT_LIMIT) $display("(further errors are counted but not printed)");
    end
  endfunction

  function automatic string pixel_text(logic user, logic last, logic [31:0] data);
    return $sformatf("tuser %0d tlast %0d tdata %08h (flags %0d, R %0d G %0d B %0d)", user, last, data, data[31:30],
                     data[9:0], data[19:10], data[29:20]);
  endfunction

  function automatic logic [31:0] hex_value(string word);
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X"))
      word = word.substr(2, word.len() - 1);
    return word.atohex();
  endfunction

  function automatic string access_name(op_t op);
    case (op.kind)
      OP_WRITE: return "write";
      OP_READ: return "read";
      default: return "read_err";
    endcase
  endfunction

  // Split a line into words, dropping a comment
  function automatic void split_words(input string text, output string words[$]);
    int start;
    words = {};
    start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      byte character;
      character = (i < text.len()) ? text.getc(i) : 8'h20;
      if (character == "#" || (character == "/" && i + 1 < text.len() && text.getc(i + 1) == "/")) begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        return;
      end
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (start >= 0) words.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Read a hex vector file into words
  function automatic bit read_hex_words(input string path, input bit required, output string values[$]);
    int    fd;
    string text;
    string words[$];
    values = {};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      if (required) fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(text, fd) > 0) begin
      split_words(text, words);
      foreach (words[i]) begin
        if (words[i].getc(0) == "@") fail($sformatf("%s: address records are not supported", path));
        else values.push_back(words[i]);
      end
    end
    $fclose(fd);
    return 1;
  endfunction

  // Load the stimulus
  task automatic load_stimulus();
    string        values[$];
    logic [103:0] word;
    void'(read_hex_words({case_dir, "/stim.hex"}, 1, values));
    foreach (values[i]) begin
      if ($sscanf(values[i], "%h", word) != 1) fail($sformatf("stim.hex: bad word '%s'", values[i]));
      stimulus.push_back(word);
    end
  endtask

  // Load one file of expected beats
  task automatic load_expected(input int file, input string path, input bit required, output bit found);
    string       values[$];
    logic [71:0] word;
    beat_t       beat;
    longint      previous;
    found = read_hex_words(path, required, values);
    group_start[file] = {0};
    previous = -1;
    foreach (values[i]) begin
      if ($sscanf(values[i], "%h", word) != 1) begin
        fail($sformatf("%s: bad word '%s'", path, values[i]));
        continue;
      end
      if (word[71:40] == SEPARATOR) begin
        group_start[file].push_back(expected[file].size());
        continue;
      end
      beat.cycle = word[71:40];
      beat.user = word[33];
      beat.last = word[32];
      beat.data = word[31:0];
      if (word[39:34] != 0) fail($sformatf("%s: padding bits set in '%s'", path, values[i]));
      if (beat.cycle <= previous)
        fail($sformatf("%s: beat cycle %0d does not follow %0d", path, beat.cycle, previous));
      previous = beat.cycle;
      expected[file].push_back(beat);
    end
  endtask

  // Load the control events
  task automatic load_ops();
    int    fd;
    int    line_number;
    string text;
    string words[$];
    op_t   op;
    end_cycle = -1;
    fd = $fopen({case_dir, "/ops.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/ops.txt", case_dir));
      return;
    end
    line_number = 0;
    while ($fgets(text, fd) > 0) begin
      line_number++;
      split_words(text, words);
      if (words.size() == 0) continue;
      op = '{cycle: words[0].atoi(), kind: OP_END, addr: 0, data: 0, mask: 32'hFFFF_FFFF, psel: 4'h1, length: 0,
             source_line: line_number};
      if (words.size() < 2) begin
        fail($sformatf("ops.txt line %0d: no event", line_number));
        continue;
      end
      case (words[1])
        "write": begin
          op.kind = OP_WRITE;
          if (words.size() < 4 || words.size() > 5)
            fail($sformatf("ops.txt line %0d: write needs 2 or 3 values", line_number));
          if (words.size() > 2) op.addr = hex_value(words[2]);
          if (words.size() > 3) op.data = hex_value(words[3]);
          if (words.size() > 4) op.psel = hex_value(words[4]);
          access_ops.push_back(op);
        end
        "read": begin
          op.kind = OP_READ;
          if (words.size() < 4 || words.size() > 5)
            fail($sformatf("ops.txt line %0d: read needs 2 or 3 values", line_number));
          if (words.size() > 2) op.addr = hex_value(words[2]);
          if (words.size() > 3) op.data = hex_value(words[3]);
          if (words.size() > 4) op.mask = hex_value(words[4]);
          access_ops.push_back(op);
        end
        "read_err": begin
          op.kind = OP_READ_ERR;
          if (words.size() != 3) fail($sformatf("ops.txt line %0d: read_err needs an address", line_number));
          if (words.size() > 2) op.addr = hex_value(words[2]);
          access_ops.push_back(op);
        end
        "core_reset": begin
          op.kind = OP_CORE_RESET;
          op.length = (words.size() > 2) ? words[2].atoi() : 0;
          if (op.length < 1) fail($sformatf("ops.txt line %0d: core_reset needs a length", line_number));
          core_reset_ops.push_back(op);
        end
        "apb_reset": begin
          op.kind = OP_APB_RESET;
          op.length = (words.size() > 2) ? words[2].atoi() : 0;
          if (op.length < 1) fail($sformatf("ops.txt line %0d: apb_reset needs a length", line_number));
          apb_reset_ops.push_back(op);
        end
        "end": begin
          end_cycle = op.cycle;
        end
        default: fail($sformatf("ops.txt line %0d: unknown event '%s'", line_number, words[1]));
      endcase
    end
    $fclose(fd);
    if (end_cycle < 0) fail("ops.txt has no end event");
    check_op_order(access_ops, "APB access");
    check_op_order(core_reset_ops, "core_reset");
    check_op_order(apb_reset_ops, "apb_reset");
  endtask

  function automatic void check_op_order(ref op_t ops[$], input string name);
    foreach (ops[i]) begin
      if (i > 0 && ops[i].cycle < ops[i - 1].cycle)
        fail($sformatf("ops.txt line %0d: %s out of cycle order", ops[i].source_line, name));
      if (ops[i].cycle > end_cycle)
        fail($sformatf("ops.txt line %0d: %s after the end of the run", ops[i].source_line, name));
    end
  endfunction

  // Load the case
  task automatic load_case();
    bit found;
    load_stimulus();
    load_expected(0, {case_dir, "/expect.hex"}, 1, found);
    load_expected(1, {case_dir, "/expect_alt.hex"}, 0, found);
    files = found ? 2 : 1;
    if (files == 2 && group_start[0].size() != group_start[1].size())
      fail($sformatf("expect.hex has %0d groups and expect_alt.hex %0d", group_start[0].size(), group_start[1].size()));
    load_ops();
    $display("viu_tb: test %s, %0d stimulus cycles, %0d expected beats in %0d groups, end at cycle %0d", test_name,
             stimulus.size(), expected[0].size(), group_start[0].size(), end_cycle);
    if (files == 2) $display("viu_tb: alternative outcome with %0d beats", expected[1].size());
    $display("viu_tb: %0d APB accesses, %0d core resets, %0d APB resets", access_ops.size(), core_reset_ops.size(),
             apb_reset_ops.size());
  endtask

  // Build the status_reset run
  //
  // The bench builds this run itself instead of reading a case, because each tuser after an APB reset must come an
  // exact number of core cycles after the release that the bench drives. Every slot of every line is empty.
  localparam int STATUS_READ_DELAY = 150;
  localparam int STATUS_READ_GAP = 30;
  localparam int STATUS_FIRST_RESET = 200;
  localparam int STATUS_FIRST_LENGTH = 4;
  localparam int STATUS_NEXT_RESET = 300;
  localparam int STATUS_FRAME_GAP = 8284;
  localparam int STATUS_REQUEST_DELAY = 3;
  localparam int STATUS_LENGTH_LIMIT = 20000;

  typedef struct {
    int cycle;
    int length;
    int tuser_inside;
    int offset;
    int frame_count;
    int release_cycle;
  } status_check_t;

  status_check_t status_checks[$];
  int            status_release;

  // Predict the release of an APB reset from the edges that apply_apb_resets acts on
  function automatic longint status_assert_ps(int start);
    longint edge_ps;
    edge_ps = apb_phase_ps;
    while (edge_ps < cycle_start_ps(start)) edge_ps += APB_PERIOD_PS;
    return edge_ps;
  endfunction

  function automatic void status_release_at(int start, int length, output int release_cycle, output int phase);
    longint release_ps;
    release_ps = status_assert_ps(start) + longint'(length) * APB_PERIOD_PS + APB_DRIVE_PS;
    release_cycle = int'((release_ps - first_edge_ps) / period_ps) - RESET_CYCLES;
    phase = int'(release_ps - cycle_start_ps(release_cycle));
  endfunction

  // Start a reset at least 1 ns ahead of the APB edge that asserts it
  // The bench reads the simulation time through now_ps, which Verilator rounds to whole nanoseconds, so an edge
  // closer than that to the start may or may not assert the reset.
  function automatic int status_reset_start(int earliest);
    int start;
    start = earliest;
    while (status_assert_ps(start) - cycle_start_ps(start) < 1000) start++;
    return start;
  endfunction

  // Count the core edges after a release's own edge and before the fifth APB edge after it
  function automatic int status_request_offset(int phase);
    return (phase + 5 * APB_PERIOD_PS - APB_DRIVE_PS + period_ps - 1) / period_ps - 1 - STATUS_REQUEST_DELAY;
  endfunction

  // Count the core edges up to the sixth APB edge after a release at the start of a core cycle, and one more
  function automatic int status_bound_offset();
    return (6 * APB_PERIOD_PS - APB_DRIVE_PS + period_ps - 1) / period_ps + 1;
  endfunction

  function automatic void print_status_check(int number, status_check_t check, int phase);
    $display("viu_tb: status check %0d: APB reset at cycle %0d for %0d APB cycles, tuser inside at cycle %0d,", number,
             check.cycle, check.length, check.tuser_inside);
    $display("viu_tb: status check %0d: release in cycle %0d at %0d ps, tuser %0d cycles after it, frame count %0d",
             number, check.release_cycle, phase, check.offset, check.frame_count);
  endfunction

  task automatic build_status_reset();
    op_t           op;
    int            read_cycle;
    status_check_t check;
    int            frame_counts[4] = '{1, 2, 4, 7};
    int            release_cycle;
    int            phase;
    int            tuser_cycle;
    bit            found;

    // Place the first reset at the minimum length with no frame start inside it
    // Its tuser only has to follow the release, so it takes the offset that the rule below gives a release at the
    // start of a core cycle. A release on a core edge would leave its cycle to the order of events, so the reset
    // then moves to a later APB edge.
    check = '{cycle: status_reset_start(STATUS_FIRST_RESET), length: STATUS_FIRST_LENGTH, tuser_inside: -1,
              offset: status_request_offset(0), frame_count: frame_counts[0], release_cycle: 0};
    status_release_at(check.cycle, check.length, check.release_cycle, phase);
    while (phase == 0 && check.cycle < STATUS_FIRST_RESET + STATUS_NEXT_RESET) begin
      check.cycle = status_reset_start(check.cycle + 1);
      status_release_at(check.cycle, check.length, check.release_cycle, phase);
    end
    if (phase == 0) begin
      fail("status check 1: every APB edge near the first reset releases it on a core edge");
      return;
    end
    status_checks.push_back(check);
    print_status_check(1, check, phase);

    // Place each long reset around one frame start and find its length
    // Each reset starts a fixed time after the last release, and its frame start comes one frame gap after the last
    // tuser. The length is the shortest that puts the next tuser a frame gap later still and, for the second and
    // third releases, early (before 2/5) and late (from 4/5) in a core cycle. The copy requests of their tuser then
    // rise at the last core edge before the fifth APB edge after the release, where a fault in the status
    // handshake shows. The fourth tuser comes a cycle after the sixth APB edge that follows its release, where every
    // phase makes a copy.
    for (int index = 1; index < 4; index++) begin
      tuser_cycle = status_checks[index - 1].release_cycle + status_checks[index - 1].offset;
      check = '{cycle: status_reset_start(status_checks[index - 1].release_cycle + STATUS_NEXT_RESET), length: 0,
                tuser_inside: tuser_cycle + STATUS_FRAME_GAP, offset: 0, frame_count: frame_counts[index],
                release_cycle: 0};
      found = 0;
      for (int length = STATUS_FIRST_LENGTH; length <= STATUS_LENGTH_LIMIT && !found; length++) begin
        status_release_at(check.cycle, length, release_cycle, phase);
        check.offset = (index == 3) ? status_bound_offset() : status_request_offset(phase);
        if (phase == 0 || release_cycle + check.offset < check.tuser_inside + STATUS_FRAME_GAP) continue;
        if (index == 1 && 5 * phase >= 2 * period_ps) continue;
        if (index == 2 && 5 * phase < 4 * period_ps) continue;
        check.length = length;
        check.release_cycle = release_cycle;
        found = 1;
      end
      if (!found) begin
        fail($sformatf("status check %0d: no APB reset up to %0d cycles long releases where the run needs it",
                       index + 1, STATUS_LENGTH_LIMIT));
        return;
      end
      status_checks.push_back(check);
      print_status_check(index + 1, check, phase);
    end

    // Queue the resets and two reads of STATUS after each release
    // The second read makes sure that one of the two sees no random data from below.
    foreach (status_checks[i]) begin
      op = '{cycle: status_checks[i].cycle, kind: OP_APB_RESET, addr: 0, data: 0, mask: 32'hFFFF_FFFF, psel: 4'h1,
             length: status_checks[i].length, source_line: i + 1};
      apb_reset_ops.push_back(op);
      read_cycle = status_checks[i].cycle + status_checks[i].length * APB_PERIOD_PS / period_ps + STATUS_READ_DELAY;
      for (int read = 0; read < 2; read++) begin
        op = '{cycle: read_cycle + read * STATUS_READ_GAP, kind: OP_READ, addr: 12'h014,
               data: {16'(status_checks[i].frame_count), 16'h0000}, mask: 32'hFFFF_FFFF, psel: 4'h1, length: 0,
               source_line: i + 1};
        access_ops.push_back(op);
      end
    end
    end_cycle = read_cycle + STATUS_READ_GAP + 100;

    // Fill the stimulus with empty cycles and the tuser inside each reset
    for (int i = 0; i <= end_cycle; i++) stimulus.push_back('0);
    foreach (status_checks[i])
      if (status_checks[i].tuser_inside >= 0) stimulus[status_checks[i].tuser_inside][49:48] = 2'b11;
    group_start[0] = {0};
    group_start[1] = {0};
    files = 1;
    $display("viu_tb: test %s built by the bench, %0d APB resets, %0d reads of STATUS, end at cycle %0d", test_name,
             apb_reset_ops.size(), access_ops.size(), end_cycle);
  endtask

  // Place the tuser that follows a release
  function automatic void place_status_tuser();
    status_check_t check;
    int            tuser_cycle;
    if (status_release >= status_checks.size()) return;
    check = status_checks[status_release];
    if (cycle != check.release_cycle)
      fail($sformatf("status check %0d released in cycle %0d, not in cycle %0d as built", status_release + 1, cycle,
                     check.release_cycle));
    tuser_cycle = cycle + check.offset;
    stimulus[tuser_cycle][49:48] = 2'b11;
    $display("cycle %0d: status check %0d, tuser in cycle %0d, %0d cycles after the release, frame count %0d expected",
             cycle, status_release + 1, tuser_cycle, check.offset, check.frame_count);
    status_release++;
  endfunction

  // Expect an output line in which every slot is empty
  function automatic void expect_empty_line(int t0, bit frame_first);
    beat_t beat;
    for (int column = 0; column < LINE_PIXELS; column++) begin
      beat = '{cycle: t0 + 2 * (column + OVERLAP) + LATENCY, user: frame_first && column == 0,
               last: column == LINE_PIXELS - 1, data: {2'd3, 30'd0}};
      if (beat.cycle <= end_cycle) expected[0].push_back(beat);
    end
  endfunction

  // Match output beats against one or two outcomes
  //
  // Each live state is a position in one file. At the end of a group either file may carry on with the next group,
  // so a run may take each group from either outcome but never mix the two inside a group.
  match_t live[$];
  int     cursor[2];

  function automatic int group_end(int file, int group);
    return (group + 1 < group_start[file].size()) ? group_start[file][group + 1] : expected[file].size();
  endfunction

  function automatic int group_of(int file, int index);
    int group = 0;
    while (group + 1 < group_start[file].size() && group_start[file][group + 1] <= index) group++;
    return group;
  endfunction

  function automatic bit has_match(ref match_t set[$], input match_t state);
    foreach (set[i])
      if (set[i].file == state.file && set[i].group == state.group && set[i].index == state.index) return 1;
    return 0;
  endfunction

  function automatic void add_match(ref match_t set[$], input match_t state);
    if (!has_match(set, state)) set.push_back(state);
  endfunction

  function automatic void close_matches(ref match_t set[$]);
    match_t work[$];
    match_t state;
    work = set;
    set = {};
    while (work.size() > 0) begin
      state = work.pop_front();
      if (has_match(set, state)) continue;
      set.push_back(state);
      if (state.index == group_end(state.file, state.group) && state.group + 1 < group_start[state.file].size())
        for (int file = 0; file < files; file++)
          work.push_back('{file: file, group: state.group + 1, index: group_start[file][state.group + 1]});
    end
  endfunction

  function automatic void start_matching();
    live = {};
    for (int file = 0; file < files; file++) add_match(live, '{file: file, group: 0, index: 0});
    close_matches(live);
  endfunction

  function automatic bit reference_beat(output beat_t beat);
    for (int pass = 0; pass < 2; pass++)
      foreach (live[i])
        if ((pass == 1 || live[i].file == 0) && live[i].index < group_end(live[i].file, live[i].group)) begin
          beat = expected[live[i].file][live[i].index];
          return 1;
        end
    return 0;
  endfunction

  function automatic void resync_matches(int core_cycle);
    match_t state;
    live = {};
    for (int file = 0; file < files; file++) begin
      int index = cursor[file];
      while (index < expected[file].size() && expected[file][index].cycle <= core_cycle) index++;
      state = '{file: file, group: group_of(file, index), index: index};
      add_match(live, state);
    end
    close_matches(live);
  endfunction

  function automatic void observe_output(bit valid, logic user, logic last, logic [31:0] data);
    match_t next[$];
    match_t state;
    beat_t  beat;
    bit     known;
    foreach (live[i]) begin
      state = live[i];
      if (state.index < group_end(state.file, state.group)) begin
        beat = expected[state.file][state.index];
        if (valid) begin
          if (beat.cycle == cycle && beat.user == user && beat.last == last && beat.data == data) begin
            state.index++;
            add_match(next, state);
          end
        end else if (beat.cycle > cycle) begin
          add_match(next, state);
        end
      end else if (!valid) begin
        add_match(next, state);
      end
    end
    if (next.size() == 0) begin
      known = reference_beat(beat);
      if (valid && known && beat.cycle == cycle)
        fail($sformatf("output beat %s, expected %s", pixel_text(user, last, data),
                       pixel_text(beat.user, beat.last, beat.data)));
      else if (valid && known)
        fail($sformatf("unexpected output beat %s, next beat expected in cycle %0d", pixel_text(user, last, data),
                       beat.cycle));
      else if (valid)
        fail($sformatf("unexpected output beat %s after the last expected beat", pixel_text(user, last, data)));
      else
        fail($sformatf("missing output beat, expected %s", pixel_text(beat.user, beat.last, beat.data)));
      resync_matches(cycle);
    end else begin
      live = next;
      close_matches(live);
    end
    foreach (live[i]) if (live[i].index > cursor[live[i].file]) cursor[live[i].file] = live[i].index;
  endfunction

  function automatic void finish_matching();
    beat_t beat;
    foreach (live[i])
      if (live[i].group == group_start[live[i].file].size() - 1 && live[i].index == expected[live[i].file].size())
        return;
    if (reference_beat(beat))
      fail($sformatf("expected output beat in cycle %0d not seen by the end of the run (%s)", beat.cycle,
                     pixel_text(beat.user, beat.last, beat.data)));
    else
      fail("output does not match any outcome by the end of the run");
  endfunction

  // Follow the input timebase as the interface describes it
  timebase_t timebase = TB_WAIT_FRAME;
  int        line_t0;
  bit        line_early;
  int        frame_release;
  bit        release_known = 1;
  line_t     lines[$];
  int        line_pointer;
  int        reset_cycles[$];
  int        latency_seen = -1;
  int        latency_max = -1;
  longint    span_cycles;
  longint    span_beats;

  function automatic void track_input(bit in_reset, bit reset_released);
    logic [103:0] word;
    int           offset;
    word = (cycle >= 0 && cycle < stimulus.size()) ? stimulus[cycle] : '0;
    if (reset_released) begin
      frame_release = cycle;
      release_known = 1;
    end
    if (in_reset) begin
      timebase = TB_WAIT_FRAME;
      return;
    end
    if (timebase == TB_RUN && cycle >= line_t0 + LINE_SLOTS + FLUSH_CYCLES) begin
      timebase = line_early ? TB_WAIT_FRAME : TB_IDLE;
      if (line_early) release_known = 0;
    end
    case (timebase)
      TB_WAIT_FRAME: begin
        if (word[48] && word[49]) begin
          offset = cycle - frame_release;
          if (!release_known || offset >= TUSER_TAKEN) begin
            start_line(1);
          end else if (offset >= TUSER_IGNORED) begin
            $display("note cycle %0d: tuser %0d cycles after the core reset may start a frame, taken as ignored", cycle,
                     offset);
          end
        end
      end
      TB_IDLE: begin
        if (word[48]) start_line(word[49]);
      end
      TB_RUN: begin
        offset = cycle - line_t0;
        if (offset < LINE_SLOTS && offset % 2 == 0 && offset > 0 && word[48] && word[49] && !line_early) begin
          line_early = 1;
          $display("cycle %0d: early tuser at input column %0d, the line runs on empty", cycle, offset / 2);
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void start_line(bit frame_first);
    line_t line;
    timebase = TB_RUN;
    line_t0 = cycle;
    line_early = 0;
    line = '{t0: cycle, frame_first: frame_first, beats: 0, first_beat: -1, last_beat: -1, cut: 0};
    lines.push_back(line);
    if (frame_first) $display("cycle %0d: input line %0d starts a frame", cycle, lines.size() - 1);
    else $display("cycle %0d: input line %0d starts", cycle, lines.size() - 1);
    if (test_name == "status_reset") expect_empty_line(cycle, frame_first);
  endfunction

  // Check an output beat against the input side
  function automatic void check_beat_schedule(logic user, logic last);
    int column;
    int latency;
    while (line_pointer + 1 < lines.size() && lines[line_pointer + 1].t0 < cycle) line_pointer++;
    if (lines.size() == 0 || lines[line_pointer].t0 >= cycle) begin
      fail("output beat before any input line started");
      return;
    end
    column = lines[line_pointer].beats;
    if (column >= LINE_PIXELS) begin
      fail($sformatf("output beat %0d of the line that started in cycle %0d, a line has %0d", column + 1,
                     lines[line_pointer].t0, LINE_PIXELS));
      return;
    end
    latency = cycle - (lines[line_pointer].t0 + 2 * (column + OVERLAP));
    if (latency > latency_max) latency_max = latency;
    if (latency_seen < 0) latency_seen = latency;
    if (latency != LATENCY || latency != latency_seen) begin
      fail($sformatf("output column %0d of the line from cycle %0d leaves %0d cycles after its input, expected %0d",
                     column, lines[line_pointer].t0, latency, LATENCY));
    end
    if (user !== (column == 0 && lines[line_pointer].frame_first))
      fail($sformatf("output column %0d has tuser %0d", column, user));
    if (last !== (column == LINE_PIXELS - 1))
      fail($sformatf("output column %0d has tlast %0d", column, last));
    if (lines[line_pointer].beats == 0) lines[line_pointer].first_beat = cycle;
    lines[line_pointer].last_beat = cycle;
    lines[line_pointer].beats++;
    if (lines[line_pointer].beats == LINE_PIXELS)
      $display("cycle %0d: output line %0d complete, latency %0d, %0d errors so far", cycle, line_pointer, latency,
               errors);
  endfunction

  function automatic void finish_lines();
    int due;
    foreach (lines[i]) begin
      due = lines[i].t0 + 2 * (LINE_PIXELS - 1 + OVERLAP) + LATENCY;
      foreach (reset_cycles[r]) if (reset_cycles[r] >= lines[i].t0 && reset_cycles[r] <= due) lines[i].cut = 1;
      if (!lines[i].cut && due <= end_cycle && lines[i].beats != LINE_PIXELS)
        fail($sformatf("the line that started in cycle %0d gave %0d output beats, not %0d", lines[i].t0,
                       lines[i].beats, LINE_PIXELS));
      if (lines[i].beats > 1) begin
        span_cycles += lines[i].last_beat - lines[i].first_beat;
        span_beats += lines[i].beats - 1;
      end
    end
  endfunction

  // Drive the clocks
  task automatic run_core_clock();
    core_clk = 0;
    #(core_low_ps * 1ps);
    forever begin
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
      #(core_low_ps * 1ps);
    end
  endtask

  task automatic run_apb_clock();
    apb_pclk_in = 0;
    #(apb_phase_ps * 1ps);
    forever begin
      apb_pclk_in = 1;
      #((APB_PERIOD_PS / 2) * 1ps);
      apb_pclk_in = 0;
      #((APB_PERIOD_PS / 2) * 1ps);
    end
  endtask

  // Core side: resets, streams and output checks
  int     core_reset_index;
  int     core_reset_release = -1;
  bit     apb_release_new;
  longint apb_release_ps;
  bit     core_release_new;
  longint core_release_ps;

  task automatic run_core();
    bit in_reset_at_edge;
    bit released;
    forever begin
      @(posedge core_clk);
      cycle++;
      in_reset_at_edge = !frame_rstn_in;
      #(core_drive_ps * 1ps);

      // Apply resets
      released = 0;
      if (cycle == 0) begin
        frame_rstn_in = 1;
        apb_presetn_in = 1;
        released = 1;
        apb_release_ps = now_ps();
        apb_release_new = 1;
        $display("cycle 0: both resets released");
      end
      if (core_reset_release >= 0 && cycle == core_reset_release) begin
        frame_rstn_in = 1;
        released = 1;
        core_reset_release = -1;
        core_release_ps = now_ps();
        core_release_new = 1;
        $display("cycle %0d: core reset released", cycle);
      end
      if (core_reset_index < core_reset_ops.size() && core_reset_ops[core_reset_index].cycle <= cycle) begin
        frame_rstn_in = 0;
        core_reset_release = cycle + core_reset_ops[core_reset_index].length;
        reset_cycles.push_back(cycle);
        $display("cycle %0d: core reset for %0d cycles", cycle, core_reset_ops[core_reset_index].length);
        core_reset_index++;
      end

      // Drive the streams
      if (cycle >= 0 && cycle < stimulus.size())
        {s1_axis_tlast, s1_axis_tuser, s1_axis_tvalid, s1_axis_tdata,
         s0_axis_tlast, s0_axis_tuser, s0_axis_tvalid, s0_axis_tdata} = stimulus[cycle][101:0];
      else
        {s1_axis_tlast, s1_axis_tuser, s1_axis_tvalid, s1_axis_tdata,
         s0_axis_tlast, s0_axis_tuser, s0_axis_tvalid, s0_axis_tdata} = '0;
      if (cycle >= 0) track_input(!frame_rstn_in, released);
      #((core_sample_ps - core_drive_ps) * 1ps);

      // Check the output
      if (frame_rstn_out !== frame_rstn_in)
        fail($sformatf("frame_rstn_out %b differs from frame_rstn_in %b", frame_rstn_out, frame_rstn_in));
      if (cycle >= 0 && $isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast}))
        fail($sformatf("unknown output control: tvalid %b tuser %b tlast %b", m_axis_tvalid, m_axis_tuser,
                       m_axis_tlast));
      if (cycle > -RESET_CYCLES && in_reset_at_edge && m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid high while frame_rstn_in is low");
      if (cycle >= 0) begin
        observe_output(m_axis_tvalid === 1'b1, m_axis_tuser, m_axis_tlast, m_axis_tdata);
        if (m_axis_tvalid === 1'b1) check_beat_schedule(m_axis_tuser, m_axis_tlast);
      end
      if (cycle == end_cycle || errors >= STOP_ERRORS) finish_run();
    end
  endtask

  // APB side: master, resets, pretend copy below and pin checks
  int          apb_edge;
  longint      apb_edge_ps;
  master_t     master = M_IDLE;
  op_t         access;
  string       access_origin;
  bit          access_ours;
  int          access_setup_edge;
  int          access_cycles;
  int          access_count;
  int          access_index;
  bit          previous_selected;
  int          release_edge = 1 << 30;
  int          apb_reset_index;
  bit          apb_reset_active;
  bit          apb_reset_access_inside;
  int          apb_reset_end_edge;
  bit          bench_access_pending;
  int          bench_access_edge;
  int          bench_access_late;
  int          bench_access_room;
  bit          bench_access_forced;
  string       bench_access_reason;

  function automatic bit write_error(logic [11:0] addr);
    return !(addr[11:2] inside {10'd1, 10'd2, 10'd3, 10'd4});
  endfunction

  function automatic bit read_error(logic [11:0] addr);
    return addr[11:2] > 10'd8;
  endfunction

  function automatic longint next_op_ps();
    if (access_index < access_ops.size()) return cycle_start_ps(access_ops[access_index].cycle);
    return 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void drive_idle_bus();
    apb_psel_in = {3'($urandom), 1'b0};
    apb_penable_in = 1'($urandom);
    apb_pwrite_in = 1'($urandom);
    apb_paddr_in = 12'($urandom);
    apb_pwdata_in = $urandom;
  endfunction

  function automatic void drive_return(logic [31:0] data, logic ready, logic error);
    apb_prdata_in = data;
    apb_pready_in = ready;
    apb_pslverr_in = error;
  endfunction

  function automatic void start_access(op_t op, string origin);
    access = op;
    access_origin = origin;
    access_ours = op.psel[0];
    access_setup_edge = apb_edge;
    access_cycles = 0;
    access_count++;
    master = M_SETUP;
    apb_psel_in = op.psel;
    apb_penable_in = 0;
    apb_pwrite_in = (op.kind == OP_WRITE);
    apb_paddr_in = op.addr;
    apb_pwdata_in = (op.kind == OP_WRITE) ? op.data : $urandom;
  endfunction

  function automatic void schedule_bench_access(int edge_number, int late, int room, bit forced, string reason);
    bench_access_pending = 1;
    bench_access_edge = edge_number;
    bench_access_late = late;
    bench_access_room = room;
    bench_access_forced = forced;
    bench_access_reason = reason;
  endfunction

  function automatic void apply_apb_resets();
    if (apb_reset_active && apb_edge == apb_reset_end_edge) begin
      apb_presetn_in = 1;
      apb_reset_active = 0;
      apb_release_ps = now_ps();
      apb_release_new = 1;
      $display("cycle %0d: APB reset released", cycle);
      if (test_name == "status_reset") place_status_tuser();
    end
    if (!apb_reset_active && apb_reset_index < apb_reset_ops.size() &&
        cycle_start_ps(apb_reset_ops[apb_reset_index].cycle) <= apb_edge_ps) begin
      apb_presetn_in = 0;
      apb_reset_active = 1;
      apb_reset_end_edge = apb_edge + apb_reset_ops[apb_reset_index].length;
      $display("cycle %0d: APB reset for %0d APB cycles", cycle, apb_reset_ops[apb_reset_index].length);
      apb_reset_access_inside = 0;
      schedule_bench_access(apb_edge + 1, 1, apb_reset_ops[apb_reset_index].length + APB_ROOM, 0,
                            "started during the APB reset");
      apb_reset_index++;
    end
    if (apb_release_new) begin
      apb_release_new = 0;
      release_edge = (apb_release_ps < apb_edge_ps) ? apb_edge : apb_edge + 1;
      if (!apb_reset_access_inside)
        schedule_bench_access(release_edge, 0, APB_ROOM, 0, "in the cycle after the APB reset");
    end
    if (core_release_new) begin
      core_release_new = 0;
      if (!bench_access_pending)
        schedule_bench_access((core_release_ps < apb_edge_ps) ? apb_edge : apb_edge + 1, 0, APB_ROOM, 0,
                              "in the cycle after the core reset");
    end
  endfunction

  function automatic string op_origin(op_t op);
    if (test_name == "status_reset") return $sformatf("status check %0d", op.source_line);
    return $sformatf("ops.txt line %0d", op.source_line);
  endfunction

  function automatic void drive_master();
    op_t own_read;
    previous_selected = apb_psel_in[0];

    // Start the bench's own read of ID where the bus and ops.txt leave room
    if (bench_access_pending && apb_edge >= bench_access_edge) begin
      if (master != M_IDLE || apb_edge > bench_access_edge + bench_access_late) begin
        if (apb_edge > bench_access_edge + bench_access_late) begin
          bench_access_pending = 0;
          $display("note cycle %0d: APB busy, no bench access %s", cycle, bench_access_reason);
        end
      end else if (!bench_access_forced &&
                   next_op_ps() <= apb_edge_ps + longint'(bench_access_room) * APB_PERIOD_PS) begin
        bench_access_pending = 0;
        $display("note cycle %0d: an access from ops.txt is due, no bench access %s", cycle, bench_access_reason);
      end else begin
        bench_access_pending = 0;
        own_read = '{cycle: cycle, kind: OP_READ, addr: 12'h000, data: ID_VALUE, mask: 32'hFFFF_FFFF, psel: 4'h1,
                     length: 0, source_line: 0};
        start_access(own_read, {"bench read of ID ", bench_access_reason});
        if (!apb_presetn_in) apb_reset_access_inside = 1;
      end
    end
    if (master == M_IDLE && access_index < access_ops.size() && next_op_ps() <= apb_edge_ps) begin
      start_access(access_ops[access_index], op_origin(access_ops[access_index]));
      access_index++;
    end
    if (master == M_SETUP && apb_edge > access_setup_edge) begin
      apb_penable_in = 1;
      master = M_ACCESS;
    end
    // Drive random traffic for the other copies while idle so that every feedthrough and return bit moves
    case (master)
      M_IDLE: begin
        drive_idle_bus();
        drive_return($urandom, 1'($urandom), 1'($urandom));
      end
      M_SETUP: begin
        if (access_ours) drive_return($urandom, 1'($urandom), 1'($urandom));
        else drive_return('0, 0, 0);
      end
      M_ACCESS: begin
        if (access_ours) drive_return(access_count % 2 ? $urandom : '0, 0, 0);
        else if (apb_edge == access_setup_edge + 2) drive_return(access.kind == OP_READ ? access.data : $urandom, 1, 0);
        else drive_return('0, 0, 0);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_apb_pins();
    if (apb_pclk_out !== apb_pclk_in)
      fail($sformatf("apb_pclk_out %b differs from apb_pclk_in %b", apb_pclk_out, apb_pclk_in));
    if (apb_presetn_out !== apb_presetn_in)
      fail($sformatf("apb_presetn_out %b differs from apb_presetn_in %b", apb_presetn_out, apb_presetn_in));
    if (apb_psel_out !== {apb_psel_in[0], apb_psel_in[3:1]})
      fail($sformatf("apb_psel_out %b for apb_psel_in %b", apb_psel_out, apb_psel_in));
    if (apb_penable_out !== apb_penable_in)
      fail($sformatf("apb_penable_out %b differs from apb_penable_in %b", apb_penable_out, apb_penable_in));
    if (apb_pwrite_out !== apb_pwrite_in)
      fail($sformatf("apb_pwrite_out %b differs from apb_pwrite_in %b", apb_pwrite_out, apb_pwrite_in));
    if (apb_paddr_out !== apb_paddr_in)
      fail($sformatf("apb_paddr_out %h differs from apb_paddr_in %h", apb_paddr_out, apb_paddr_in));
    if (apb_pwdata_out !== apb_pwdata_in)
      fail($sformatf("apb_pwdata_out %h differs from apb_pwdata_in %h", apb_pwdata_out, apb_pwdata_in));

    // Check the return chain once the reset has reached the registers
    //
    // This copy's own bits come from registers, so they may stay up for one cycle after the select falls. They must
    // be low once the copy was unselected at the last edge and still is.
    if (apb_edge < 2) return;
    if (cycle >= 0 && $isunknown({apb_pready_out, apb_pslverr_out}))
      fail($sformatf("unknown APB return: pready %b pslverr %b", apb_pready_out, apb_pslverr_out));
    if ((apb_prdata_out & apb_prdata_in) !== apb_prdata_in || (apb_pready_out & apb_pready_in) !== apb_pready_in ||
        (apb_pslverr_out & apb_pslverr_in) !== apb_pslverr_in)
      fail($sformatf("return chain drops a bit from below: prdata %h to %h, pready %b to %b, pslverr %b to %b",
                     apb_prdata_in, apb_prdata_out, apb_pready_in, apb_pready_out, apb_pslverr_in, apb_pslverr_out));
    else if (!previous_selected && !apb_psel_in[0] && {apb_prdata_out, apb_pready_out, apb_pslverr_out} !==
             {apb_prdata_in, apb_pready_in, apb_pslverr_in})
      fail($sformatf("return chain adds bits while not selected: prdata %h to %h, pready %b to %b, pslverr %b to %b",
                     apb_prdata_in, apb_prdata_out, apb_pready_in, apb_pready_out, apb_pslverr_in, apb_pslverr_out));
    if (!apb_presetn_in && apb_pready_out === 1'b1 && apb_pready_in !== 1'b1)
      fail("PREADY high while apb_presetn_in is low");
  endfunction

  function automatic void sample_master();
    logic [31:0] own_data;
    bit          expect_error;
    int          last_edge;
    if (master != M_ACCESS) return;
    access_cycles++;

    // Allow one wait state, or three cycles after the APB reset ends
    last_edge = (access_setup_edge + 3 > release_edge + 4) ? access_setup_edge + 3 : release_edge + 4;
    if (apb_pready_out !== 1'b1) begin
      if (apb_edge + 1 > last_edge + APB_TIMEOUT && apb_presetn_in) begin
        fail($sformatf("APB %s of 0x%03h (%s) got no PREADY in %0d cycles", access_name(access), access.addr,
                       access_origin, access_cycles));
        master = M_IDLE;
      end
      return;
    end
    master = M_IDLE;
    if (apb_edge + 1 > last_edge)
      fail($sformatf("APB access of 0x%03h (%s) took %0d access cycles", access.addr, access_origin, access_cycles));
    if (!access_ours) begin
      if (apb_pslverr_out !== 1'b0 || (access.kind == OP_READ && apb_prdata_out !== apb_prdata_in))
        fail($sformatf("APB access of 0x%03h for another copy (%s) returned prdata %h pslverr %b, below gave %h",
                       access.addr, access_origin, apb_prdata_out, apb_pslverr_out, apb_prdata_in));
      $display("cycle %0d: APB %s 0x%03h for select %b done (%s)", cycle, access_name(access), access.addr,
               access.psel, access_origin);
      return;
    end
    if (access.kind == OP_WRITE) expect_error = write_error(access.addr);
    else expect_error = (access.kind == OP_READ_ERR) || read_error(access.addr);
    if (apb_pslverr_out !== expect_error)
      fail($sformatf("APB %s of 0x%03h (%s) ended with PSLVERR %b, expected %b", access_name(access), access.addr,
                     access_origin, apb_pslverr_out, expect_error));
    own_data = (access.kind == OP_READ_ERR) ? 32'h0 : access.data;
    if (access.kind != OP_WRITE && (apb_prdata_out & access.mask) !== ((own_data | apb_prdata_in) & access.mask))
      fail($sformatf("APB read of 0x%03h (%s) returned %h with %h from below, expected %h under mask %h", access.addr,
                     access_origin, apb_prdata_out, apb_prdata_in, own_data, access.mask));
    if (access.kind == OP_WRITE)
      $display("cycle %0d: APB write 0x%03h = %h%s done (%s)", cycle, access.addr, access.data,
               (access.psel != 4'h1) ? $sformatf(" select %b", access.psel) : "", access_origin);
    else
      $display("cycle %0d: APB read 0x%03h = %h%s done (%s)", cycle, access.addr, apb_prdata_out,
               (apb_prdata_in != 0) ? $sformatf(" with %h from below", apb_prdata_in) : "", access_origin);
  endfunction

  task automatic run_apb();
    forever begin
      @(posedge apb_pclk_in);
      apb_edge++;
      apb_edge_ps = now_ps();
      #(APB_DRIVE_PS * 1ps);
      if (cycle >= 0) apply_apb_resets();
      drive_master();
      #((APB_PERIOD_PS / 4 - APB_DRIVE_PS) * 1ps);
      check_apb_pins();
      #((APB_PERIOD_PS / 2) * 1ps);
      check_apb_pins();
      sample_master();
    end
  endtask

  // End the run
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors >= STOP_ERRORS) $display("cycle %0d: stopping after %0d errors", cycle, errors);
    else begin
      finish_matching();
      if (master != M_IDLE || access_index < access_ops.size())
        fail($sformatf("%0d APB accesses from ops.txt not done by the end", access_ops.size() - access_index +
                       (master != M_IDLE ? 1 : 0)));
    end
    finish_lines();
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d over the limit of %0d", latency_max, LATENCY_LIMIT));
    end
    if (test_name == "workload") begin
      if (span_beats == 0) fail("no output line to measure throughput on");
      else $display("FIGURE cycles_per_pixel %0.3f", real'(span_cycles) / real'(span_beats));
    end
    $display("viu_tb: test %s ended at cycle %0d, %0d output lines, %0d APB accesses, %0d errors", test_name, cycle,
             lines.size(), access_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic run_watchdog();
    #(cycle_start_ps(end_cycle + WATCHDOG_MARGIN) * 1ps);
    if (!finished) begin
      fail($sformatf("watchdog: the run did not end by cycle %0d", end_cycle + WATCHDOG_MARGIN));
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Start the run
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.904;
    if (!$value$plusargs("apb_phase_ps=%d", apb_phase_ps)) apb_phase_ps = 1300;
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    core_drive_ps = period_ps / 8;
    core_sample_ps = period_ps * 5 / 8;
    first_edge_ps = core_low_ps;

    // Hold the design in reset
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    frame_rstn_in = 1;
    apb_presetn_in = 1;
    {s1_axis_tlast, s1_axis_tuser, s1_axis_tvalid, s1_axis_tdata,
     s0_axis_tlast, s0_axis_tuser, s0_axis_tvalid, s0_axis_tdata} = '0;
    drive_idle_bus();
    drive_return('0, 0, 0);

    // Choose the case
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("viu_tb: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_dir = {"tests/cases/", test_name};
    $display("viu_tb: core clock %0d ps, APB clock %0d ps with its first edge at %0d ps", period_ps, APB_PERIOD_PS,
             apb_phase_ps);
    if (test_name == "status_reset") build_status_reset();
    else load_case();
    if (errors > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
    start_matching();
    schedule_bench_access(2, 0, 0, 1, "started during the initial reset");
    fork
      run_core_clock();
      run_apb_clock();
      run_core();
      run_apb();
      run_watchdog();
    join_none

    // Drop the resets just after time zero so that their asynchronous assertion sees an edge even in a two-state
    // simulation.
    #1ps;
    frame_rstn_in = 0;
    apb_presetn_in = 0;
  end

endmodule
