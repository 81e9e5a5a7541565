`timescale 1ns/1ps
// Self-checking testbench of elmshorn_snf.
//
// Every run resets both domains, loads one case from tests/cases (APB set-up,
// sensor beats, expected spike beats and the APB checks after the run),
// streams it through the fabric and compares every spike beat and register
// read. The register, configuration and reset runs add their own sequences
// around the case. APB sequences are queued as operations and performed by
// one task. The simulator copies a waiting task into every place that calls
// it, so a call per register access would make its generated code huge.
module tb;

  import snf_tb_pkg::*;

  localparam int SETUP_DEPTH = 40960;
  localparam int CHECK_DEPTH = 8192;
  localparam int STALL_CYCLES = 50000;
  localparam int POLL_LIMIT = 2000;

  // clocks and resets
  real clk_period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin : core_clock
    real half;

    void'($value$plusargs("period_ns=%f", clk_period_ns));
    half = clk_period_ns / 2.0;
    forever begin
      #(half);
      clk = ~clk;
    end
  end

  // pclk is offset so that its edges never meet those of clk
  initial begin : apb_clock
    #(1.3);
    forever begin
      #(5.0);
      pclk = ~pclk;
    end
  end

  // fabric ports
  wire [31:0] sensor_tdata;
  wire        sensor_tvalid;
  wire        sensor_tlast;
  wire        sensor_tready;
  wire [15:0] spike_tdata;
  wire        spike_tvalid;
  wire        spike_tlast;
  wire        spike_tready;
  wire        apb_psel;
  wire        apb_penable;
  wire        apb_pwrite;
  wire [11:0] apb_paddr;
  wire [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [snf_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  elmshorn_snf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sensor_tdata  (sensor_tdata),
    .sensor_tvalid (sensor_tvalid),
    .sensor_tlast  (sensor_tlast),
    .sensor_tready (sensor_tready),
    .spike_tdata   (spike_tdata),
    .spike_tvalid  (spike_tvalid),
    .spike_tlast   (spike_tlast),
    .spike_tready  (spike_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  tb_sensor_source u_sensor (
    .clk    (clk),
    .tdata  (sensor_tdata),
    .tvalid (sensor_tvalid),
    .tlast  (sensor_tlast),
    .tready (sensor_tready)
  );

  tb_spike_sink u_spikes (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (spike_tdata),
    .tvalid (spike_tvalid),
    .tlast  (spike_tlast),
    .tready (spike_tready)
  );

  tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  tb_port_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .sensor_tdata  (sensor_tdata),
    .sensor_tvalid (sensor_tvalid),
    .sensor_tlast  (sensor_tlast),
    .sensor_tready (sensor_tready),
    .spike_tdata   (spike_tdata),
    .spike_tvalid  (spike_tvalid),
    .spike_tlast   (spike_tlast),
    .spike_tready  (spike_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // run settings
  string test_name = "smoke";
  string case_name = "";
  int valid_percent = 100;
  int ready_percent = 100;

  // ---------------------------------------------------------------------------
  // APB operations

  typedef enum int {
    OP_WRITE,
    OP_READ,
    OP_WRITE_REFUSED,
    OP_READ_REFUSED,
    OP_POLL_SET,
    OP_POLL_CLEAR,
    OP_CAPTURE,
    OP_READ_AT_MOST,
    OP_STEP_AT_MOST,
    OP_STEP_AT_LEAST,
    OP_STEP_AT_MOST_MORE
  } op_kind_t;

  typedef struct {
    op_kind_t    kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          limit;
    string       what;
  } op_t;

  op_t ops[$];
  logic [31:0] captured[$];

  // STEP_CYCLES of each step of a paced run
  int unsigned paced_step_cycles[$];
  string ops_label = "";

  function automatic void add(op_kind_t kind, logic [11:0] address, logic [31:0] data = 32'h0,
                              logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    op_t op;

    op.kind = kind;
    op.address = address;
    op.data = data;
    op.mask = mask;
    op.limit = POLL_LIMIT;
    op.what = what;
    ops.push_back(op);
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data);
    add(OP_WRITE, address, data);
  endfunction

  function automatic void add_read(logic [11:0] address, logic [31:0] expected,
                                   logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    add(OP_READ, address, expected, mask, what);
  endfunction

  function automatic void add_poll(logic [11:0] address, logic [31:0] mask, bit set,
                                   string what = "", int limit = POLL_LIMIT);
    add(set ? OP_POLL_SET : OP_POLL_CLEAR, address, 32'h0, mask, what);
    ops[$].limit = limit;
  endfunction

  // A case-file word {marker, op, address, data} as an operation.
  function automatic void add_case_word(logic [51:0] word, int index);
    logic [11:0] address;
    logic [31:0] data;

    address = word[43:32];
    data = word[31:0];
    case (word[47:44])
      4'd1: add(OP_WRITE, address, data);
      4'd2: add(OP_READ, address, data);
      4'd3: add(OP_WRITE_REFUSED, address, data);
      4'd4: add(OP_READ_REFUSED, address);
      4'd5: add(OP_POLL_SET, address, 32'h0, data);
      4'd6: add(OP_POLL_CLEAR, address, 32'h0, data);
      4'd7: add(OP_READ_AT_MOST, address, data);
      4'd8: add(OP_STEP_AT_MOST, address, data);
      4'd9: add(OP_STEP_AT_LEAST, address, data);
      4'd10: add(OP_STEP_AT_MOST_MORE, address, data);
      default: fail($sformatf("%s word %0d: unknown operation %0d", ops_label, index,
                              word[47:44]));
    endcase
  endfunction

  function automatic string op_text(int index);
    string text;

    text = $sformatf("%s operation %0d", ops_label, index);
    if (ops[index].what != "")
      text = {text, " ", ops[index].what};
    return text;
  endfunction

  // STATUS.DROPPED as the dropping beats that the bench has sent give it. A
  // dropping beat taken before a clear or core reset began is gone, one taken
  // after it ended is counted, and one taken in between may be either.
  int unsigned drop_beats_cleared = 0;
  int unsigned drop_beats_kept = 0;

  function automatic void drops_cleared(int unsigned taken_at_start, int unsigned taken_at_end);
    drop_beats_cleared = taken_at_start;
    drop_beats_kept = taken_at_end;
  endfunction

  // taken_at_start is the count of dropping beats when the read began
  function automatic void check_dropped(logic [31:0] data, int unsigned taken_at_start, string what);
    bit counted;
    bit possible;
    string expected;

    counted = taken_at_start > drop_beats_kept;
    possible = u_sensor.drop_beats > drop_beats_cleared;
    expected = counted ? "1" : "0";
    if (data[5] !== counted && !(data[5] === 1'b1 && possible))
      fail($sformatf("%s: STATUS.DROPPED expected %s, seen %b (STATUS %08h)", what, expected, data[5], data));
  endfunction

  function automatic bit is_register(logic [11:0] address, logic [11:0] register);
    return {address[11:2], 2'b00} == register;
  endfunction

  // Performs the queued operations and empties the queue. OP_CAPTURE reads
  // go to captured.
  task automatic run_ops();
    op_t op;
    logic [31:0] data;
    response_t response;
    bit write;
    bit done;
    int unsigned drops_before;

    captured.delete();
    for (int i = 0; i < ops.size(); i++) begin
      op = ops[i];

      // no access, the value was read during the run
      if (op.kind == OP_STEP_AT_MOST) begin
        if (op.address >= paced_step_cycles.size())
          fail($sformatf("%s: no STEP_CYCLES read after step %0d, the run was not paced", op_text(i),
                         op.address));
        else if (paced_step_cycles[op.address] > op.data)
          fail($sformatf("%s: STEP_CYCLES of step %0d expected at most %0d, seen %0d", op_text(i),
                         op.address, op.data, paced_step_cycles[op.address]));
        continue;
      end

      // data holds the earlier step and the cycles by which this one is longer
      if (op.kind == OP_STEP_AT_LEAST || op.kind == OP_STEP_AT_MOST_MORE) begin
        if (op.address >= paced_step_cycles.size() || op.data[31:16] >= op.address)
          fail($sformatf("%s: no STEP_CYCLES read after step %0d or %0d, or the run was not paced",
                         op_text(i), op.data[31:16], op.address));
        else if (op.kind == OP_STEP_AT_LEAST
                 && paced_step_cycles[op.address] < paced_step_cycles[op.data[31:16]] + op.data[15:0])
          fail($sformatf("%s: STEP_CYCLES of step %0d expected at least %0d more than step %0d (%0d), seen %0d",
                         op_text(i), op.address, op.data[15:0], op.data[31:16],
                         paced_step_cycles[op.data[31:16]], paced_step_cycles[op.address]));
        else if (op.kind == OP_STEP_AT_MOST_MORE
                 && paced_step_cycles[op.address] > paced_step_cycles[op.data[31:16]] + op.data[15:0])
          fail($sformatf("%s: STEP_CYCLES of step %0d expected at most %0d more than step %0d (%0d), seen %0d",
                         op_text(i), op.address, op.data[15:0], op.data[31:16],
                         paced_step_cycles[op.data[31:16]], paced_step_cycles[op.address]));
        continue;
      end

      write = op.kind == OP_WRITE || op.kind == OP_WRITE_REFUSED;
      for (int attempt = 0; ; attempt++) begin
        drops_before = u_sensor.drop_beats;
        u_apb.access(write, op.address, write ? op.data : 32'h0, data, response);
        done = 1;
        if (!write && response == RESP_OKAY && is_register(op.address, ADDR_STATUS))
          check_dropped(data, drops_before, op_text(i));
        if (write && response == RESP_OKAY && is_register(op.address, ADDR_DROP_CLEAR))
          drops_cleared(drops_before, u_sensor.drop_beats);
        case (op.kind)
          OP_WRITE:
            if (response != RESP_OKAY)
              fail($sformatf("%s: write 0x%03h <- %08h expected OKAY, seen %s", op_text(i),
                             op.address, op.data, response_name(response)));
          OP_READ:
            if (response != RESP_OKAY || (data & op.mask) !== (op.data & op.mask))
              fail($sformatf("%s: read 0x%03h expected OKAY %08h (mask %08h), seen %s %08h",
                             op_text(i), op.address, op.data, op.mask, response_name(response), data));
          OP_WRITE_REFUSED:
            if (response != RESP_SLVERR)
              fail($sformatf("%s: write 0x%03h <- %08h expected SLVERR, seen %s", op_text(i),
                             op.address, op.data, response_name(response)));
          OP_READ_REFUSED:
            if (response != RESP_SLVERR)
              fail($sformatf("%s: read 0x%03h expected SLVERR, seen %s %08h", op_text(i),
                             op.address, response_name(response), data));
          OP_READ_AT_MOST:
            if (response != RESP_OKAY || data > op.data)
              fail($sformatf("%s: read 0x%03h expected OKAY and at most %0d, seen %s %0d", op_text(i),
                             op.address, op.data, response_name(response), data));
          OP_CAPTURE: begin
            if (response != RESP_OKAY)
              fail($sformatf("%s: read 0x%03h expected OKAY, seen %s", op_text(i), op.address,
                             response_name(response)));
            captured.push_back(data);
          end
          default: begin
            if (response != RESP_OKAY)
              fail($sformatf("%s: poll of 0x%03h seen %s", op_text(i), op.address,
                             response_name(response)));
            done = ((data & op.mask) != 0) == (op.kind == OP_POLL_SET);
            if (!done && attempt >= op.limit)
              fail($sformatf("%s: poll of 0x%03h for mask %08h to be %0d gave up after %0d reads, last %08h",
                             op_text(i), op.address, op.mask, op.kind == OP_POLL_SET, attempt + 1,
                             data));
          end
        endcase
        if (done)
          break;
      end
    end
    ops.delete();
  endtask

  // ---------------------------------------------------------------------------
  // resets

  // Resets are released a little after a clock edge, so that every simulator
  // sees them first on the next edge.
  task automatic reset_both();
    u_checks.armed = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(50.0);
    @(posedge pclk);
    #(1.0);
    presetn = 1'b1;
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    drops_cleared(u_sensor.drop_beats, u_sensor.drop_beats);
    repeat (3) @(posedge pclk);
    u_checks.armed = 1;
  endtask

  // Pulses rst_n for about low_ns plus 4 clk periods and returns on the clk
  // edge at which the core domain leaves reset. The sensor source drops its
  // beat once the domain is in reset and, when asked, presents one beat of
  // two out-of-range events in the first cycle after the reset.
  task automatic core_reset_pulse(input bit beat_after, input real low_ns = 35.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    u_sensor.flush = 1;
    u_sensor.enable = 0;
    #(low_ns);
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    drops_cleared(u_sensor.drop_beats, u_sensor.drop_beats);
    @(posedge clk);
    @(negedge clk);
    u_sensor.flush = 0;
    u_sensor.clear();
    if (beat_after) begin
      u_sensor.push(1'b0, {1'b1, 1'b0, NEURON_BASE + 14'd6, 1'b1, 1'b0, NEURON_BASE + 14'd5}, 1'b1);
      u_sensor.valid_percent = 100;
      u_sensor.enable = 1;
    end
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // case files

  logic [51:0] setup_words [SETUP_DEPTH];
  logic [51:0] check_words [CHECK_DEPTH];
  int setup_count = 0;
  int check_count = 0;

  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  task automatic load_case(input string name);
    for (int i = 0; i < SETUP_DEPTH; i++)
      setup_words[i] = '0;
    for (int i = 0; i < CHECK_DEPTH; i++)
      check_words[i] = '0;
    $readmemh(case_path(name, "setup.hex"), setup_words);
    $readmemh(case_path(name, "check.hex"), check_words);

    setup_count = -1;
    for (int i = 0; i < SETUP_DEPTH && setup_count < 0; i++)
      if (setup_words[i][51] === 1'b1)
        setup_count = i;
    check_count = -1;
    for (int i = 0; i < CHECK_DEPTH && check_count < 0; i++)
      if (check_words[i][51] === 1'b1)
        check_count = i;
    if (setup_count < 0 || check_count < 0)
      fail($sformatf("case %s: setup.hex or check.hex missing or without its end marker", name));

    u_sensor.load(case_path(name, "sensor.hex"));
    u_spikes.load(case_path(name, "spikes.hex"));
    if (u_sensor.steps_loaded() != u_spikes.expected_steps)
      fail($sformatf("case %s: %0d sensor steps but %0d spike steps", name,
                     u_sensor.steps_loaded(), u_spikes.expected_steps));
    note($sformatf("case %s: %0d set-up operations, %0d sensor beats, %0d spike beats in %0d steps, %0d checks",
                   name, setup_count, u_sensor.count, u_spikes.expected_count,
                   u_spikes.expected_steps, check_count));
  endtask

  function automatic void add_setup();
    ops_label = {case_name, " setup.hex"};
    for (int i = 0; i < setup_count; i++)
      add_case_word(setup_words[i], i);
  endfunction

  function automatic void add_check();
    ops_label = {case_name, " check.hex"};
    for (int i = 0; i < check_count; i++)
      add_case_word(check_words[i], i);
  endfunction

  // ---------------------------------------------------------------------------
  // register map

  function automatic logic [31:0] config_value();
    return {24'h0, 4'(snf_pkg::CORES), 4'(snf_pkg::LANES)};
  endfunction

  // Reset values and the errors of a closed core window.
  function automatic void add_reset_value_checks();
    ops_label = "reset values";
    add_read(ADDR_CTRL, 32'h0);
    add_read(ADDR_STATUS, STATUS_STOPPED | STATUS_READY, STATUS_ALL);
    add_read(ADDR_STEP_CYCLES, 32'h0);
    add_read(ADDR_STEP_COUNT, 32'h0);
    add_read(ADDR_DROP_ORDER, 32'h0);
    add_read(ADDR_DROP_RANGE, 32'h0);
    add_read(ADDR_DROP_OVERFLOW, 32'h0);
    add_read(ADDR_DROP_CLEAR, 32'h0);
    add_read(ADDR_CORE_MASK, 32'h0);
    add_read(ADDR_CONFIG, config_value(), 32'hFF);

    add(OP_READ_REFUSED, ADDR_THRESH);
    add(OP_WRITE_REFUSED, ADDR_THRESH, 32'h0);
    add(OP_READ_REFUSED, ADDR_LEAK);
    add(OP_WRITE_REFUSED, ADDR_SYN_ADDR, 32'h0);
    add(OP_READ_REFUSED, ADDR_MEM_DATA);
    add(OP_READ_REFUSED, ADDR_LANE_LEN);

    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      for (int g = 0; g < 16; g++)
        add_read(ADDR_THRESH + 12'(4 * g), THRESH_RESET, 32'hFFFF_FFFF,
                 $sformatf("(core %0d THRESH[%0d])", c, g));
      add_read(ADDR_LEAK, 32'h0, 32'hF_FFFF, $sformatf("(core %0d LEAK)", c));
      add_read(ADDR_SYN_ADDR, 32'h0, 32'h3FFF, $sformatf("(core %0d SYN_ADDR)", c));
      add_read(ADDR_MEM_ADDR, 32'h0, 32'hFF, $sformatf("(core %0d MEM_ADDR)", c));
      for (int lane = 0; lane < snf_pkg::LANES; lane++)
        add_read(ADDR_LANE_LEN + 12'(4 * lane), 32'h0, 32'h3FF,
                 $sformatf("(core %0d LANE_LEN[%0d])", c, lane));
    end
    add_write(ADDR_CORE_MASK, 32'h0);
  endfunction

  function automatic logic [31:0] threshold_pattern(int group);
    return 32'(group * 32'h1111 + 32'h101);
  endfunction

  // read-only registers and their values on a stopped fabric
  localparam logic [11:0] READ_ONLY [7] = '{ADDR_STATUS, ADDR_STEP_CYCLES, ADDR_STEP_COUNT,
                                            ADDR_DROP_ORDER, ADDR_DROP_RANGE, ADDR_DROP_OVERFLOW,
                                            ADDR_CONFIG};
  logic [31:0] read_only_values [7];

  function automatic void add_read_only_captures();
    ops_label = "read-only registers";
    foreach (READ_ONLY[i])
      add(OP_CAPTURE, READ_ONLY[i]);
  endfunction

  // Access rules and storage of every register, on a stopped fabric.
  function automatic void add_register_checks();
    logic [11:0] unmapped [10];
    logic [13:0] last_word;
    int lowest;

    ops_label = "register map";
    add_write(ADDR_CTRL, 32'h0);
    add_read(ADDR_CTRL, 32'h0);
    add_write(ADDR_CORE_MASK, 32'h5);
    add_read(ADDR_CORE_MASK, 32'h5, 32'hF);
    add_write(ADDR_CORE_MASK, 32'hA);
    add_read(ADDR_CORE_MASK, 32'hA, 32'hF);

    // address bits 1:0 are ignored
    add_write(ADDR_CORE_MASK | 12'h3, 32'h6);
    add_read(ADDR_CORE_MASK, 32'h6, 32'hF, "(written at 0x023)");
    add_read(ADDR_CONFIG | 12'h2, config_value(), 32'hFF, "(read at 0x026)");

    // read-only registers refuse writes and keep their values
    foreach (READ_ONLY[i]) begin
      add(OP_WRITE_REFUSED, READ_ONLY[i], ~read_only_values[i]);
      add_read(READ_ONLY[i], read_only_values[i], 32'hFFFF_FFFF, "(after a refused write)");
    end

    // unmapped addresses, with the core window open
    add_write(ADDR_CORE_MASK, 32'hF);
    unmapped = '{12'h028, 12'h080, 12'h0FC, 12'h154, 12'h158, 12'h15C,
                 ADDR_LANE_LEN + 12'(4 * snf_pkg::LANES), 12'h1FC, 12'h200, 12'hFFC};
    foreach (unmapped[i]) begin
      add(OP_READ_REFUSED, unmapped[i]);
      add(OP_WRITE_REFUSED, unmapped[i], 32'hFFFF_FFFF);
    end
    add_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "(after unmapped writes)");
    add_read(ADDR_CORE_MASK, 32'hF, 32'hF, "(after unmapped writes)");

    // multicast
    for (int g = 0; g < 16; g++)
      add_write(ADDR_THRESH + 12'(4 * g), threshold_pattern(g));
    add_write(ADDR_LEAK, 32'h0001_2345);
    for (int lane = 0; lane < snf_pkg::LANES; lane++)
      add_write(ADDR_LANE_LEN + 12'(4 * lane), 32'(100 * lane + 7));
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      for (int g = 0; g < 16; g++)
        add_read(ADDR_THRESH + 12'(4 * g), threshold_pattern(g), 32'hFFFF_FFFF,
                 $sformatf("(core %0d THRESH[%0d] after multicast)", c, g));
      add_read(ADDR_LEAK, 32'h0001_2345, 32'hF_FFFF, $sformatf("(core %0d LEAK)", c));
      for (int lane = 0; lane < snf_pkg::LANES; lane++)
        add_read(ADDR_LANE_LEN + 12'(4 * lane), 32'(100 * lane + 7), 32'h3FF,
                 $sformatf("(core %0d LANE_LEN[%0d])", c, lane));
    end

    // one core at a time, and reads from the lowest core of a mask
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      add_write(ADDR_LEAK, 32'h1000 + 32'(c));
    end
    for (int mask = 1; mask < (1 << snf_pkg::CORES); mask++) begin
      lowest = 0;
      while (!mask[lowest])
        lowest++;
      add_write(ADDR_CORE_MASK, 32'(mask));
      add_read(ADDR_LEAK, 32'h1000 + 32'(lowest), 32'hF_FFFF,
               $sformatf("(LEAK with CORE_MASK %0h)", mask));
    end

    // signed and unsigned fields
    add_write(ADDR_CORE_MASK, 32'hF);
    add_write(ADDR_THRESH + 12'h0C, 32'h0008_0000);
    add_read(ADDR_THRESH + 12'h0C, 32'hFFF8_0000, 32'hFFFF_FFFF, "(THRESH -2^19)");
    add_write(ADDR_THRESH + 12'h10, 32'hABC1_2345);
    add_read(ADDR_THRESH + 12'h10, 32'h0001_2345, 32'hFFFF_FFFF, "(THRESH upper bits)");
    add_write(ADDR_THRESH + 12'h14, 32'h000F_FFFF);
    add_read(ADDR_THRESH + 12'h14, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "(THRESH -1)");
    add_write(ADDR_LEAK, 32'hFFFF_FFFF);
    add_read(ADDR_LEAK, 32'h000F_FFFF, 32'hF_FFFF, "(LEAK all ones)");
    add_write(ADDR_LANE_LEN, 32'd512);
    add_read(ADDR_LANE_LEN, 32'd512, 32'h3FF, "(LANE_LEN 512)");

    // Invalid entries in the last word of the last lane, which wrap SYN_ADDR.
    last_word = 14'((snf_pkg::LANES - 1) << 11 | 511 << 2);
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      add_write(ADDR_SYN_ADDR, 32'(last_word));
      add_read(ADDR_SYN_ADDR, 32'(last_word), 32'h3FFF, "(SYN_ADDR)");
      for (int e = 0; e < 4; e++)
        add_write(ADDR_SYN_DATA, 32'h2A5A_0000 | 32'(c << 8 | e));
      add_read(ADDR_SYN_ADDR, 32'h0, 32'h3FFF, "(SYN_ADDR after the last entry)");
    end
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      add_write(ADDR_SYN_ADDR, 32'(last_word));
      for (int e = 0; e < 4; e++)
        add_read(ADDR_SYN_DATA, 32'h2A5A_0000 | 32'(c << 8 | e), 32'hFFFF_FFFF,
                 $sformatf("(core %0d synapse entry %0d)", c, e));
      add_read(ADDR_SYN_ADDR, 32'h0, 32'h3FFF, "(SYN_ADDR after reads)");
    end

    // membranes, with MEM_ADDR wrapping at 256
    add_write(ADDR_CORE_MASK, 32'hF);
    add_write(ADDR_MEM_ADDR, 32'd254);
    add_write(ADDR_MEM_DATA, 32'h0008_0000);
    add_write(ADDR_MEM_DATA, 32'h0007_FFFF);
    add_write(ADDR_MEM_DATA, 32'hABC1_2345);
    add_read(ADDR_MEM_ADDR, 32'd1, 32'hFF, "(MEM_ADDR after three writes from 254)");
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      add_write(ADDR_MEM_ADDR, 32'd14);
      add_write(ADDR_MEM_DATA, 32'((c + 1) * 77));
      add_write(ADDR_MEM_ADDR, 32'd10);
      add_write(ADDR_MEM_DATA, 32'(-(c + 1) * 1000));
    end
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      add_write(ADDR_MEM_ADDR, 32'd254);
      add_read(ADDR_MEM_DATA, 32'hFFF8_0000, 32'hFFFF_FFFF, $sformatf("(core %0d neuron 254)", c));
      add_read(ADDR_MEM_DATA, 32'h0007_FFFF, 32'hFFFF_FFFF, $sformatf("(core %0d neuron 255)", c));
      add_read(ADDR_MEM_DATA, 32'h0001_2345, 32'hFFFF_FFFF, $sformatf("(core %0d neuron 0)", c));
      add_write(ADDR_MEM_ADDR, 32'd10);
      add_read(ADDR_MEM_DATA, 32'(-(c + 1) * 1000), 32'hFFFF_FFFF, $sformatf("(core %0d neuron 10)", c));
      add_read(ADDR_MEM_ADDR, 32'd11, 32'hFF, "(MEM_ADDR after a read)");
      add_write(ADDR_MEM_ADDR, 32'd14);
      add_read(ADDR_MEM_DATA, 32'((c + 1) * 77), 32'hFFFF_FFFF,
               $sformatf("(core %0d neuron 14, in the bank word of neuron 10)", c));
    end

    // DROP_CLEAR
    add_write(ADDR_DROP_CLEAR, 32'h0);
    add_read(ADDR_DROP_ORDER, 32'h0);
    add_read(ADDR_DROP_RANGE, 32'h0);
    add_read(ADDR_DROP_OVERFLOW, 32'h0);
  endfunction

  // One requested step with no sensor events. Group 3 gets the lowest
  // threshold, so all its neurons fire whatever their potential. The lanes
  // are emptied first because the register checks left lane lengths over
  // words that were never written, which a four-state simulation reads as
  // unknown.
  task automatic check_single_step();
    ops_label = "single step";
    add_write(ADDR_CORE_MASK, 32'hF);
    for (int lane = 0; lane < snf_pkg::LANES; lane++)
      add_write(ADDR_LANE_LEN + 12'(4 * lane), 32'h0);
    for (int g = 0; g < 16; g++)
      add_write(ADDR_THRESH + 12'(4 * g), g == 3 ? 32'h0008_0000 : 32'h0007_FFFF);
    add_write(ADDR_LEAK, 32'h0);
    add(OP_CAPTURE, ADDR_STEP_COUNT);
    add_write(ADDR_CTRL, CTRL_STEP);
    add_read(ADDR_CTRL, CTRL_STEP, CTRL_RUN | CTRL_STEP, "(STEP pending without sensor data)");
    add_read(ADDR_STATUS, 32'h0, STATUS_STOPPED, "(not STOPPED with a step pending)");
    run_ops();

    u_spikes.restart();
    u_spikes.compare = 0;
    u_spikes.clear_fired();
    @(negedge clk);
    u_spikes.ready_percent = 100;
    u_sensor.clear();
    u_sensor.push(1'b1, 32'h0);
    u_sensor.enable = 1;

    add_poll(ADDR_CTRL, CTRL_STEP, 1'b0, "(CTRL.STEP clears when the step starts)");
    add_poll(ADDR_STATUS, STATUS_STOPPED, 1'b1, "(STOPPED after the step)");
    run_ops();
    for (int i = 0; u_spikes.steps_seen == 0; i++) begin
      @(posedge clk);
      if (i > STALL_CYCLES)
        fail("no spike step after CTRL.STEP");
    end
    repeat (200) @(posedge clk);
    if (u_spikes.steps_seen != 1)
      fail($sformatf("%0d spike steps after one CTRL.STEP", u_spikes.steps_seen));
    for (int c = 0; c < snf_pkg::CORES; c++)
      for (int t = 48; t < 64; t++)
        if (!u_spikes.fired[256 * c + t])
          fail($sformatf("neuron %0d of group 3 did not fire at the lowest threshold", 256 * c + t));
  endtask

  // ---------------------------------------------------------------------------
  // configuration while running

  // registers of every core before (0) and after (1) the run
  logic [31:0] snapshot [2][snf_pkg::CORES][32];

  // THRESH, LEAK, SYN_ADDR, MEM_ADDR and LANE_LEN of every core, leaving the
  // core mask at 0xF.
  function automatic void add_snapshot_reads();
    ops_label = "snapshot";
    for (int c = 0; c < snf_pkg::CORES; c++) begin
      add_write(ADDR_CORE_MASK, 32'h1 << c);
      for (int g = 0; g < 16; g++)
        add(OP_CAPTURE, ADDR_THRESH + 12'(4 * g));
      add(OP_CAPTURE, ADDR_LEAK);
      add(OP_CAPTURE, ADDR_SYN_ADDR);
      add(OP_CAPTURE, ADDR_MEM_ADDR);
      for (int lane = 0; lane < snf_pkg::LANES; lane++)
        add(OP_CAPTURE, ADDR_LANE_LEN + 12'(4 * lane));
    end
    add_write(ADDR_CORE_MASK, 32'hF);
  endfunction

  function automatic void keep_snapshot(int index);
    int k;

    k = 0;
    for (int c = 0; c < snf_pkg::CORES; c++)
      for (int i = 0; i < 32; i++)
        if (i < 19 + snf_pkg::LANES) begin
          snapshot[index][c][i] = captured[k];
          k++;
        end else begin
          snapshot[index][c][i] = '0;
        end
  endfunction

  // Each access would change the outcome if it were performed.
  function automatic void add_refused_round();
    ops_label = "while running";
    add_read(ADDR_STATUS, 32'h0, STATUS_STOPPED, "(not STOPPED while CTRL.RUN is set)");
    add(OP_WRITE_REFUSED, ADDR_THRESH, 32'hFFF8_0000);
    add(OP_WRITE_REFUSED, ADDR_THRESH + 12'h3C, 32'hFFF8_0000);
    add(OP_WRITE_REFUSED, ADDR_LEAK, 32'h000F_FFFF);
    for (int lane = 0; lane < snf_pkg::LANES; lane++)
      add(OP_WRITE_REFUSED, ADDR_LANE_LEN + 12'(4 * lane), 32'h0);
    add(OP_WRITE_REFUSED, ADDR_SYN_ADDR, 32'h0000_0123);
    add(OP_WRITE_REFUSED, ADDR_SYN_DATA, 32'h0);
    add(OP_READ_REFUSED, ADDR_SYN_DATA);
    add(OP_WRITE_REFUSED, ADDR_MEM_ADDR, 32'h0000_0005);
    add(OP_WRITE_REFUSED, ADDR_MEM_DATA, 32'h0007_FFFF);
    add(OP_READ_REFUSED, ADDR_MEM_DATA);

    // plain reads stay allowed and see nothing changed
    add_read(ADDR_THRESH, snapshot[0][0][0], 32'hFFFF_FFFF, "(THRESH[0] while running)");
    add_read(ADDR_SYN_ADDR, snapshot[0][0][17], 32'hFFFF_FFFF, "(SYN_ADDR while running)");
    add_read(ADDR_MEM_ADDR, snapshot[0][0][18], 32'hFFFF_FFFF, "(MEM_ADDR while running)");
  endfunction

  // ---------------------------------------------------------------------------
  // core-domain reset

  int unsigned reset_trials = 0;
  int unsigned reset_okay = 0;
  int unsigned reset_slverr = 0;
  int unsigned reset_late_access = 0;

  // First accesses after a core-domain reset. They complete normally, see
  // reset values and no repeat of a write that straddled the reset.
  function automatic void add_first_accesses(string when);
    ops_label = {"first accesses after a core reset ", when};
    add_read(ADDR_CORE_MASK, 32'h0);
    add_read(ADDR_CTRL, 32'h0);
    add_write(ADDR_CORE_MASK, 32'h3);
    add_read(ADDR_CORE_MASK, 32'h3, 32'hF);
  endfunction

  // Resets the core domain at offset_ns from the start of an access's setup
  // phase. Kind 0 writes CORE_MASK, kind 1 writes CTRL.RUN and kind 2 reads
  // CORE_MASK, which holds 0xA.
  task automatic core_reset_during_access(input int kind, input real offset_ns);
    logic [31:0] data;
    response_t response;
    bit access_done;
    string what;

    what = $sformatf("kind %0d, reset %0.1f ns from the setup phase", kind, offset_ns);
    ops_label = "before a reset trial";
    add_write(ADDR_CORE_MASK, 32'hA);
    run_ops();

    access_done = 0;
    @(posedge pclk);
    fork
      begin
        u_apb.access(kind != 2, kind == 1 ? ADDR_CTRL : ADDR_CORE_MASK, kind == 1 ? CTRL_RUN : 32'h5,
                     data, response);
        access_done = 1;
      end
      begin
        #(10.0 + offset_ns);
        core_reset_pulse(1'b0);
        if (!access_done) begin
          reset_late_access++;
          wait (access_done);
        end
        add_first_accesses(what);
        add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
        run_ops();
      end
    join

    reset_trials++;
    if (response == RESP_OKAY)
      reset_okay++;
    else
      reset_slverr++;
    if (offset_ns <= -5.0 && response != RESP_SLVERR)
      fail($sformatf("access begun in core-domain reset ended %s (%s)", response_name(response), what));
    if (kind == 2 && response == RESP_OKAY && data !== 32'hA)
      fail($sformatf("read acknowledged before the reset returned %08h, not 0000000a (%s)", data, what));
  endtask

  localparam real LONG_RESET_NS = 300.0;
  localparam real RESET_RESPONSE_NS = 60.0;

  int unsigned long_trials = 0;
  int unsigned long_met = 0;

  // Holds rst_n low for about 30 pclk periods from offset_ns after the start
  // of an access's setup phase. An access still waiting when rst_n falls must
  // end within RESET_RESPONSE_NS (the response about three pclk periods after
  // the fall, and the end of the transfer one period later), long before the
  // reset ends. Kind 0 writes CORE_MASK and kind 2 reads it while it holds 0xA.
  task automatic core_reset_long_during_access(input int kind, input real offset_ns);
    logic [31:0] data;
    response_t response;
    bit access_done;
    bit waiting;
    realtime fall;
    realtime ended;
    string what;

    what = $sformatf("kind %0d, long reset %0.1f ns from the setup phase", kind, offset_ns);
    ops_label = "before a long reset trial";
    add_write(ADDR_CORE_MASK, 32'hA);
    run_ops();

    access_done = 0;
    waiting = 0;
    @(posedge pclk);
    fork
      begin
        u_apb.access(kind != 2, ADDR_CORE_MASK, 32'h5, data, response);
        ended = $realtime;
        access_done = 1;
      end
      begin
        #(10.0 + offset_ns);
        fall = $realtime;
        waiting = !access_done;
        core_reset_pulse(1'b0, LONG_RESET_NS);
        wait (access_done);
        add_first_accesses(what);
        add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
        run_ops();
      end
    join

    long_trials++;
    if (waiting) begin
      long_met++;
      if ((ended - fall) / 1ns > RESET_RESPONSE_NS)
        fail($sformatf("access waiting when rst_n fell ended %s %0.1f ns after the fall (%s)",
                       response_name(response), (ended - fall) / 1ns, what));
    end
    if (kind == 2 && response == RESP_OKAY && data !== 32'hA)
      fail($sformatf("read acknowledged before the reset returned %08h, not 0000000a (%s)", data, what));
  endtask

  // An access that starts after the APB side has seen rst_n low, which is two
  // of its edges, and waits until the reset ends must be refused and not
  // performed. Kind 0 writes CORE_MASK, kind 1 writes CTRL.RUN and kind 2
  // reads CORE_MASK.
  int unsigned inside_trials = 0;

  task automatic core_reset_access_inside(input int kind);
    logic [31:0] data;
    response_t response;
    string what;

    what = $sformatf("kind %0d, access begun 40 ns into a reset of 150 ns", kind);
    ops_label = "before an access inside a reset";
    add_write(ADDR_CORE_MASK, 32'h0);
    run_ops();

    @(posedge pclk);
    fork
      core_reset_pulse(1'b0, 150.0);
      begin
        #(40.0);
        u_apb.access(kind != 2, kind == 1 ? ADDR_CTRL : ADDR_CORE_MASK, kind == 1 ? CTRL_RUN : 32'h5,
                     data, response);
      end
    join
    inside_trials++;
    if (response != RESP_SLVERR)
      fail($sformatf("access begun in core-domain reset ended %s (%s)", response_name(response), what));
    add_first_accesses(what);
    add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
    run_ops();
  endtask

  // One step of 1,024 ascending sensor events in 512 beats.
  task automatic push_full_step();
    for (int k = 0; k < 512; k++)
      u_sensor.push(k == 511, {1'b1, 1'b0, 14'(2 * k + 1), 1'b1, 1'b0, 14'(2 * k)});
  endtask

  task automatic wait_sensor_taken(input string what);
    for (int i = 0; u_sensor.pending(); i++) begin
      @(posedge clk);
      if (i > STALL_CYCLES)
        fail({"sensor beats not taken ", what});
    end
  endtask

  // Resets in three phases of a step, each with a sensor beat and APB
  // accesses in the first cycle after the reset:
  //   0  accumulate: during a step of 1,024 events, once STATUS shows it
  //   1  fire: spikes of step 1 are held at the port, so step 2 accumulates
  //      and then waits to fire. Its fire phase starts when the last held
  //      beat is taken, and the reset follows four cycles later.
  //   2  spike output: while a beat is held at the port
  task automatic core_reset_mid_traffic();
    string phase_name;
    int unsigned spikes_before;

    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: phase_name = "in accumulate";
        1: phase_name = "in fire";
        default: phase_name = "in spike output";
      endcase
      note({"core reset ", phase_name});

      add_write(ADDR_CORE_MASK, 32'h0);
      add_setup();
      run_ops();

      u_spikes.restart();
      u_spikes.compare = 0;
      @(negedge clk);
      u_spikes.ready_percent = phase == 0 ? 100 : 0;
      u_sensor.clear();
      if (phase == 0) begin
        push_full_step();
      end else begin
        u_sensor.push(1'b1, {1'b1, 1'b0, 14'd2, 1'b1, 1'b0, 14'd1});
        if (phase == 1)
          u_sensor.push(1'b1, {1'b1, 1'b0, 14'd4, 1'b1, 1'b0, 14'd3});
      end
      u_sensor.valid_percent = 100;
      u_sensor.enable = 1;
      ops_label = {"reset ", phase_name};
      add_write(ADDR_CTRL, CTRL_RUN);
      run_ops();

      case (phase)
        0: begin
          wait_sensor_taken("before the accumulate reset");
          add_poll(ADDR_STATUS, STATUS_ACCUMULATE, 1'b1, "(ACCUMULATE after a full sensor step)", 50);
          run_ops();
        end
        1: begin
          for (int i = 0; !(spike_tvalid && !u_sensor.pending()); i++) begin
            @(posedge clk);
            if (i > STALL_CYCLES)
              fail("no held spike beat before the fire reset");
          end
          repeat (2000) @(posedge clk);
          add_read(ADDR_STATUS, STATUS_SPIKE_BUSY, STATUS_STOPPED | STATUS_FIRE | STATUS_SPIKE_BUSY,
                   "(SPIKE_BUSY without FIRE while step 2 waits)");
          add_read(ADDR_STEP_COUNT, 32'd1, 32'hFFFF_FFFF, "(one step fired while spikes are held)");
          run_ops();
          @(negedge clk);
          u_spikes.ready_percent = 100;
          for (int i = 0; u_spikes.steps_seen == 0; i++) begin
            @(posedge clk);
            if (i > STALL_CYCLES)
              fail("held spikes not drained before the fire reset");
          end
          repeat (3) @(posedge clk);
        end
        default: begin
          for (int i = 0; !spike_tvalid; i++) begin
            @(posedge clk);
            if (i > STALL_CYCLES)
              fail("no spike beat before the spike-output reset");
          end
          repeat (20) @(posedge clk);
        end
      endcase

      #(0.2);
      core_reset_pulse(1'b1);

      spikes_before = u_spikes.seen;
      add_first_accesses(phase_name);
      add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
      run_ops();
      wait_sensor_taken("after the reset");
      ops_label = {"after a core reset ", phase_name};
      add_read(ADDR_DROP_RANGE, 32'd2, 32'hFFFF_FFFF, "(beat of the first cycle taken once)");
      add_write(ADDR_DROP_CLEAR, 32'h0);
      add_read(ADDR_DROP_RANGE, 32'd0);
      add_read(ADDR_STEP_COUNT, 32'd0);
      add_read(ADDR_STATUS, STATUS_STOPPED | STATUS_READY, STATUS_ALL);
      run_ops();
      if (u_spikes.seen != spikes_before)
        fail($sformatf("%0d spike beats after a core reset %s with nothing running",
                       u_spikes.seen - spikes_before, phase_name));
    end
  endtask

  task automatic core_reset_sequences();
    realtime start;
    real access_ns;

    // handshake phases, from before the setup phase to after the response
    ops_label = "access time";
    add_read(ADDR_CORE_MASK, 32'h0);
    start = $realtime;
    run_ops();
    access_ns = ($realtime - start) / 1ns;
    for (int kind = 0; kind < 3; kind++)
      for (real offset = -8.0; offset < access_ns + 15.0; offset += 3.3)
        core_reset_during_access(kind, offset);
    note($sformatf("core reset in an access: %0d trials, %0d OKAY, %0d SLVERR, %0d ended after the reset",
                   reset_trials, reset_okay, reset_slverr, reset_late_access));
    if (reset_okay == 0 || reset_slverr == 0)
      fail("the reset trials did not reach both sides of the acknowledge");

    // long resets that meet an access in its wait
    for (int kind = 0; kind < 3; kind += 2)
      for (real offset = 12.0; offset < access_ns - 10.0; offset += 6.6)
        core_reset_long_during_access(kind, offset);
    note($sformatf("long core reset in an access: %0d trials, %0d met the access while it waited",
                   long_trials, long_met));
    if (long_met == 0)
      fail("no long reset met an access while it waited");

    for (int kind = 0; kind < 3; kind++)
      core_reset_access_inside(kind);
    note($sformatf("access begun inside a core reset: %0d trials", inside_trials));

    core_reset_mid_traffic();
    note("normal run after the resets");
    ops_label = "before the normal run";
    add_write(ADDR_CORE_MASK, 32'h0);
    run_ops();

    // The source stays off until the run starts, or it would offer the
    // case's first steps during the set-up and defeat the pacing.
    @(negedge clk);
    u_sensor.enable = 0;
    load_case(case_name);
  endtask

  // ---------------------------------------------------------------------------
  // APB-domain reset

  int unsigned apb_trials = 0;
  int unsigned apb_abandoned = 0;

  // Resets the APB domain at offset_ns from the start of an access's setup
  // phase, then makes an access in the first pclk cycle after the reset ends.
  task automatic apb_reset_during_access(input int kind, input real offset_ns,
                                         input logic [31:0] mask);
    logic [31:0] data;
    response_t response;
    int unsigned drops_before;

    @(posedge pclk);
    drops_before = u_sensor.drop_beats;
    fork
      u_apb.access(kind == 1, kind == 0 ? ADDR_STATUS : kind == 1 ? ADDR_CORE_MASK : ADDR_STEP_COUNT,
                   mask, data, response);
      begin
        #(10.0 + offset_ns);
        presetn = 1'b0;
        #(25.0);
        @(posedge pclk);
        #(1.0);
        presetn = 1'b1;
        @(posedge pclk);
      end
    join
    apb_trials++;
    if (response == RESP_ABANDONED)
      apb_abandoned++;
    if (kind == 0 && response == RESP_OKAY)
      check_dropped(data, drops_before, $sformatf("STATUS read in an APB reset trial %0.1f ns", offset_ns));

    // The reset ends on the next edge, on which this access starts.
    if (presetn !== 1'b1 || u_apb.last_end == $realtime)
      fail("APB reset trial out of step with pclk");
    ops_label = $sformatf("first access after an APB reset %0.1f ns from the setup phase",
                          offset_ns);
    add_read(ADDR_CONFIG, config_value(), 32'hFF);
    add_read(ADDR_CORE_MASK, mask, 32'hF, "(CORE_MASK kept through the APB reset)");
    run_ops();
  endtask

  task automatic apb_reset_sequences();
    logic [31:0] mask;
    realtime start;
    real access_ns;
    int unsigned seen_before;

    ops_label = "before the APB resets";
    add(OP_CAPTURE, ADDR_CORE_MASK);
    run_ops();
    mask = captured[0];
    add(OP_CAPTURE, ADDR_CONFIG);
    start = $realtime;
    run_ops();
    access_ns = ($realtime - start) / 1ns;

    seen_before = u_spikes.seen;
    for (int kind = 0; kind < 3; kind++)
      for (real offset = -8.0; offset < access_ns + 15.0; offset += 3.3)
        apb_reset_during_access(kind, offset, mask);
    note($sformatf("APB reset in an access: %0d trials, %0d abandoned, %0d of %0d spike beats passed meanwhile",
                   apb_trials, apb_abandoned, u_spikes.seen - seen_before, u_spikes.expected_count));
    if (u_spikes.seen == seen_before)
      fail("no spike traffic during the APB resets");
  endtask

  // ---------------------------------------------------------------------------
  // STATUS.DROPPED

  localparam logic [31:0] STOPPED_READY = STATUS_STOPPED | STATUS_READY;
  localparam logic [31:0] STATUS_STATE = STATUS_ALL | STATUS_DROPPED;

  // clear trials, in clk cycles from the start of the DROP_CLEAR write
  localparam int MEET_FIRST = 13;
  localparam int MEET_TRIALS = 10;

  function automatic logic [15:0] sensor_event(logic [13:0] source);
    return {2'b10, source};
  endfunction

  function automatic longint now_ps();
    return longint'($realtime / 1ns * 1000.0);
  endfunction

  // Sends the pushed beats at full rate and returns once all are taken.
  task automatic send_pushed(input string what);
    @(negedge clk);
    u_sensor.valid_percent = 100;
    u_sensor.enable = 1;
    wait_sensor_taken(what);
    @(negedge clk);
    u_sensor.enable = 0;
    u_sensor.clear();
  endtask

  function automatic void add_drop_reads(logic [31:0] order, logic [31:0] range, logic [31:0] overflow,
                                         string what);
    add_read(ADDR_STATUS, STOPPED_READY | ((order | range | overflow) != 0 ? STATUS_DROPPED : 32'h0),
             STATUS_STATE, what);
    add_read(ADDR_DROP_ORDER, order);
    add_read(ADDR_DROP_RANGE, range);
    add_read(ADDR_DROP_OVERFLOW, overflow);
  endfunction

  // A DROP_CLEAR write meets one range drop. Every trial starts at the same
  // phase of clk against pclk, so the core side clears in the same clk cycle
  // of each trial, while the beat is taken one cycle later from one trial to
  // the next. The last trial that loses its drop therefore has it in the
  // clearing cycle, where the clear must win over the counter and the flag.
  task automatic clear_meets_drop_trials();
    longint lock_ps;
    longint anchor_ps;
    longint divisor;
    longint remainder;
    longint clk_ps;
    logic [31:0] data;
    response_t response;
    int unsigned drops_start;
    int unsigned drops_end;
    int lost;
    int counted;

    // clk and pclk return to the same phase after the least common multiple
    // of their periods
    clk_ps = longint'(clk_period_ns * 1000.0);
    lock_ps = clk_ps;
    divisor = 10000;
    while (divisor != 0) begin
      remainder = lock_ps % divisor;
      lock_ps = divisor;
      divisor = remainder;
    end
    lock_ps = clk_ps / lock_ps * 10000;

    lost = 0;
    counted = 0;
    @(posedge pclk);
    anchor_ps = now_ps();
    for (int trial = 0; trial < MEET_TRIALS; trial++) begin
      do
        @(posedge pclk);
      while ((now_ps() - anchor_ps) % lock_ps != 0);
      u_sensor.push(1'b0, {16'h0, sensor_event(NEURON_BASE + 14'd9)}, 1'b1);
      drops_start = u_sensor.drop_beats;
      fork
        begin
          u_apb.access(1'b1, ADDR_DROP_CLEAR, 32'h0, data, response);
          drops_end = u_sensor.drop_beats;
        end
        begin
          repeat (MEET_FIRST + trial) @(posedge clk);
          @(negedge clk);
          u_sensor.valid_percent = 100;
          u_sensor.enable = 1;
        end
      join
      wait_sensor_taken("in a clear trial");
      @(negedge clk);
      u_sensor.enable = 0;
      u_sensor.clear();
      if (response != RESP_OKAY)
        fail($sformatf("clear trial %0d: DROP_CLEAR write ended %s", trial, response_name(response)));
      drops_cleared(drops_start, drops_end);

      ops_label = $sformatf("clear trial %0d", trial);
      add(OP_CAPTURE, ADDR_DROP_RANGE);
      add(OP_CAPTURE, ADDR_STATUS);
      add_write(ADDR_DROP_CLEAR, 32'h0);
      add_read(ADDR_STATUS, STOPPED_READY, STATUS_STATE, "(cleared again)");
      run_ops();
      if (captured[0] > 1 || captured[1][5] !== (captured[0] != 0))
        fail($sformatf("clear trial %0d: DROP_RANGE %0d with STATUS.DROPPED %b", trial, captured[0],
                       captured[1][5]));
      if (captured[0] != 0)
        counted++;
      else if (counted != 0)
        fail($sformatf("clear trial %0d lost its drop after an earlier trial kept it", trial));
      else
        lost++;
    end
    note($sformatf("DROP_CLEAR against a drop: %0d trials lost the drop, the next %0d kept it", lost, counted));
    if (lost == 0 || counted == 0)
      fail("the clear trials did not reach both sides of the clearing cycle");
  endtask

  // DROPPED set by each drop rule alone, cleared by DROP_CLEAR with and
  // without a drop in its cycle, and cleared by a core reset. The fabric is
  // stopped and the step stays open, so the sensor port takes every beat.
  task automatic check_dropped_flag();
    ops_label = "DROPPED by order";
    u_sensor.clear();
    u_sensor.push(1'b0, {sensor_event(14'h080), sensor_event(14'h100)}, 1'b1);
    send_pushed("for an order drop");
    add_drop_reads(1, 0, 0, "(set by an order drop)");
    add_write(ADDR_DROP_CLEAR, 32'h0);
    add_drop_reads(0, 0, 0, "(cleared)");
    run_ops();

    ops_label = "DROPPED by range";
    u_sensor.push(1'b0, {16'h0, sensor_event(NEURON_BASE + 14'd7)}, 1'b1);
    send_pushed("for a range drop");
    add_drop_reads(0, 1, 0, "(set by a range drop)");
    add_write(ADDR_DROP_CLEAR, 32'h0);
    add_drop_reads(0, 0, 0, "(cleared)");
    run_ops();

    clear_meets_drop_trials();

    // The open step holds 0x100 and takes 1,023 more events up to a full list.
    ops_label = "DROPPED by overflow";
    for (int k = 0; k < 511; k++)
      u_sensor.push(1'b0, {sensor_event(14'(16'h102 + 2 * k)), sensor_event(14'(16'h101 + 2 * k))});
    u_sensor.push(1'b0, {16'h0, sensor_event(14'h4FF)});
    send_pushed("up to a full list");
    add_drop_reads(0, 0, 0, "(1,024 events accepted)");
    run_ops();
    u_sensor.push(1'b0, {16'h0, sensor_event(14'h500)}, 1'b1);
    send_pushed("for an overflow drop");
    add_drop_reads(0, 0, 1, "(set by an overflow drop)");
    run_ops();

    core_reset_pulse(1'b0);
    ops_label = "DROPPED after a core reset";
    add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
    add_drop_reads(0, 0, 0, "(cleared by the reset)");
    run_ops();
  endtask

  // ---------------------------------------------------------------------------
  // streaming

  typedef enum int {
    DURING_IDLE,
    DURING_STEP_CYCLES,
    DURING_PACED_STEPS,
    DURING_REFUSED,
    DURING_APB_RESETS
  } activity_t;

  localparam int unsigned WORKLOAD_LANE_MOVES = 512 + 128;
  int unsigned step_cycles_max = 0;
  int unsigned step_cycles_last = 0;
  int unsigned step_cycles_reads = 0;

  // Starts the run and streams the loaded case while comparing spikes. The APB
  // port meanwhile idles, reads STEP_CYCLES back to back, makes the accesses
  // that a running fabric must refuse, or takes the APB reset trials. A paced
  // run holds back each step's sensor beats until STEP_CYCLES of the step
  // before has been read, so that no later step can have changed it.
  task automatic stream_case(input activity_t activity);
    longint unsigned progress_cycle;
    int unsigned progress_mark;
    int unsigned mark;
    int unsigned accesses;

    u_spikes.restart();
    u_spikes.compare = 1;
    ops_label = "start";
    add_write(ADDR_CTRL, CTRL_RUN);
    run_ops();
    accesses = u_apb.accesses;

    paced_step_cycles.delete();
    if (activity == DURING_PACED_STEPS)
      u_sensor.steps_allowed = 1;

    @(negedge clk);
    u_sensor.valid_percent = valid_percent;
    u_spikes.ready_percent = ready_percent;
    u_sensor.enable = 1;

    if (activity == DURING_APB_RESETS)
      apb_reset_sequences();

    progress_cycle = u_spikes.cycle;
    progress_mark = 0;
    while (u_spikes.seen < u_spikes.expected_count || u_sensor.pending()) begin
      case (activity)
        DURING_STEP_CYCLES: begin
          ops_label = "STEP_CYCLES";
          add(OP_CAPTURE, ADDR_STEP_CYCLES);
          run_ops();
          step_cycles_reads++;
          step_cycles_last = captured[0];
          if (captured[0] > step_cycles_max)
            step_cycles_max = captured[0];
        end
        DURING_PACED_STEPS: begin
          if (u_spikes.steps_seen > paced_step_cycles.size()) begin
            ops_label = "STEP_CYCLES after a step";
            add(OP_CAPTURE, ADDR_STEP_CYCLES);
            run_ops();
            paced_step_cycles.push_back(captured[0]);
            u_sensor.steps_allowed = paced_step_cycles.size() + 1;
          end else begin
            @(posedge clk);
          end
        end
        DURING_REFUSED: begin
          add_refused_round();
          run_ops();
        end
        default:
          repeat (64) @(posedge clk);
      endcase
      mark = u_spikes.seen + u_sensor.sent;
      if (mark != progress_mark) begin
        progress_mark = mark;
        progress_cycle = u_spikes.cycle;
      end else if (u_spikes.cycle - progress_cycle > longint'(STALL_CYCLES)) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d sensor beats taken, %0d of %0d spike beats seen",
                       STALL_CYCLES, u_sensor.sent, u_sensor.count, u_spikes.seen,
                       u_spikes.expected_count));
      end
    end
    if (activity == DURING_REFUSED)
      note($sformatf("%0d accesses made while running", u_apb.accesses - accesses));
    if (activity == DURING_PACED_STEPS) begin
      ops_label = "STEP_CYCLES after the last step";
      add(OP_CAPTURE, ADDR_STEP_CYCLES);
      run_ops();
      paced_step_cycles.push_back(captured[0]);
      foreach (paced_step_cycles[step])
        note($sformatf("STEP_CYCLES of step %0d: %0d", step, paced_step_cycles[step]));
    end
  endtask

  // Stops the fabric and performs the case's checks.
  task automatic stop_and_check();
    ops_label = "stop";
    add_write(ADDR_CTRL, 32'h0);
    add_poll(ADDR_STATUS, STATUS_STOPPED, 1'b1, "(STOPPED)");
    add_read(ADDR_STATUS, STATUS_STOPPED | STATUS_READY, STATUS_ALL, "(STATUS after the run)");
    add_read(ADDR_STEP_COUNT, u_spikes.expected_steps, 32'hFFFF_FFFF, "(STEP_COUNT)");
    add(OP_CAPTURE, ADDR_STEP_CYCLES);
    run_ops();
    step_cycles_last = captured[0];
    if (captured[0] > step_cycles_max)
      step_cycles_max = captured[0];
    note($sformatf("STEP_CYCLES of the last step: %0d", step_cycles_last));

    add_check();
    run_ops();

    // a stray step would show here
    repeat (200) @(posedge clk);
    if (u_spikes.seen != u_spikes.expected_count)
      fail($sformatf("%0d spike beats seen after the run, %0d expected", u_spikes.seen,
                     u_spikes.expected_count));
  endtask

  // ---------------------------------------------------------------------------
  // run

  // The limit is twice the run's expected length plus a margin for the extra
  // sequences, so a run that hangs costs little time.
  real watchdog_us = 0.0;

  function automatic real expected_us();
    real apb_us;
    real stream_cycles;

    apb_us = 0.07 * (setup_count + check_count);
    stream_cycles = 100.0 * u_sensor.count / (valid_percent > 0 ? valid_percent : 1)
                    + 100.0 * u_spikes.expected_count / (ready_percent > 0 ? ready_percent : 1)
                    + 2000.0 * u_spikes.expected_steps;
    return apb_us + stream_cycles * clk_period_ns / 1000.0;
  endfunction

  initial begin : watchdog
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
  end

  initial begin : main
    int seed;
    activity_t activity;
    logic [31:0] mask;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    u_sensor.random_state = 32'h9E37_79B9 ^ 32'(seed);
    u_spikes.random_state = 32'h7F4A_7C15 ^ (32'(seed) << 7);

    case_name = test_name;
    activity = DURING_IDLE;
    case (test_name)
      "workload", "clustered":
        activity = DURING_STEP_CYCLES;
      "config_running": begin
        activity = DURING_REFUSED;
        valid_percent = 20;
      end
      // The slow sensor source keeps the next step's sensor words arriving
      // while the spike words of a step are written into the list.
      "spike_backpressure": begin
        valid_percent = 25;
        ready_percent = 25;
      end
      "sensor_errors":
        valid_percent = 60;
      "core_reset", "registers": begin
        case_name = "smoke";
        activity = DURING_PACED_STEPS;
      end
      "apb_reset": begin
        case_name = "spike_backpressure";
        activity = DURING_APB_RESETS;
        valid_percent = 50;
        ready_percent = 15;
      end
      "random": begin
        case_name = "conflicts";
        valid_percent = 50;
        ready_percent = 50;
      end
      "arbitration":
        activity = DURING_PACED_STEPS;
      "smoke":
        activity = DURING_PACED_STEPS;
      "conflicts", "tlast_meets_spike", "contention": ;
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("valid_pct=%d", valid_percent));
    void'($value$plusargs("ready_pct=%d", ready_percent));
    note($sformatf("test %s, case %s, clk %0.3f ns, seed %0d, sensor valid %0d%%, spike ready %0d%%",
                   test_name, case_name, clk_period_ns, seed, valid_percent, ready_percent));

    load_case(case_name);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 2.0 * expected_us() + 150.0;
    note($sformatf("watchdog at %0.0f us", watchdog_us));
    reset_both();
    ops_label = "after reset";
    add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
    if (test_name == "registers")
      add_reset_value_checks();
    run_ops();
    // The register run also carries the core-reset sequences, since the
    // sign-off bench takes at most twelve runs.
    if (test_name == "core_reset" || test_name == "registers")
      core_reset_sequences();
    if (test_name == "sensor_errors") begin
      check_dropped_flag();
      load_case(case_name);
    end

    add_setup();
    run_ops();

    if (activity == DURING_REFUSED) begin
      ops_label = "before the run";
      add(OP_CAPTURE, ADDR_CORE_MASK);
      run_ops();
      mask = captured[0];
      add_snapshot_reads();
      run_ops();
      keep_snapshot(0);
    end

    stream_case(activity);

    if (activity == DURING_REFUSED) begin
      ops_label = "after the run";
      add_write(ADDR_CTRL, 32'h0);
      add_poll(ADDR_STATUS, STATUS_STOPPED, 1'b1, "(STOPPED)");
      add_snapshot_reads();
      run_ops();
      keep_snapshot(1);
      for (int c = 0; c < snf_pkg::CORES; c++)
        for (int i = 0; i < 32; i++)
          if (snapshot[1][c][i] !== snapshot[0][c][i])
            fail($sformatf("core %0d register %0d changed by refused accesses: %08h before, %08h after",
                           c, i, snapshot[0][c][i], snapshot[1][c][i]));
      add_write(ADDR_CORE_MASK, mask);
      run_ops();
    end

    stop_and_check();

    if (activity == DURING_STEP_CYCLES) begin
      note($sformatf("STEP_CYCLES read %0d times during the run, largest %0d, last step %0d",
                     step_cycles_reads, step_cycles_max, step_cycles_last));
      note($sformatf("spike TLAST intervals: %0d measured, largest %0d, last %0d cycles",
                     u_spikes.periods, u_spikes.period_max, u_spikes.period_last));
      if (u_spikes.periods == 0)
        fail("one step only, so no timestep period");
      // Every lane of the workload has 512 words and at least 128 windows to
      // pass, one of them a cycle, so no step can take fewer cycles.
      if (test_name == "workload" && step_cycles_last < WORKLOAD_LANE_MOVES)
        fail($sformatf("STEP_CYCLES of the last step expected at least %0d, seen %0d",
                       WORKLOAD_LANE_MOVES, step_cycles_last));
      if (test_name == "workload") begin
        $display("FIGURE step_cycles %0d", step_cycles_max);
        $display("FIGURE period_cycles %0d", u_spikes.period_max);
      end else begin
        $display("FIGURE %s_step_cycles %0d", test_name, step_cycles_max);
        $display("FIGURE %s_period_cycles %0d", test_name, u_spikes.period_max);
      end
    end

    if (test_name == "registers") begin
      add_read_only_captures();
      run_ops();
      foreach (read_only_values[i])
        read_only_values[i] = captured[i];
      add_register_checks();
      run_ops();
      check_single_step();
    end

    note($sformatf("%0d APB accesses, %0d to %0d wait states", u_apb.accesses, u_apb.wait_min,
                   u_apb.wait_max));
    $display("BENCH PASS");
    $finish;
  end

endmodule
