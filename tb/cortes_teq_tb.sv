// ----------------------------------------------------------------------
// cortes_teq_tb.sv
// Self-checking top-level testbench of cortes_teq
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module cortes_teq_tb;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_BIST_START  = 12'h010;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h014;
  localparam logic [11:0] REG_TABLE_ADDR  = 12'h020;
  localparam logic [11:0] REG_TABLE_DATA0 = 12'h024;
  localparam logic [11:0] REG_TABLE_WRITE = 12'h034;
  localparam logic [11:0] REG_MEM_ADDR    = 12'h040;
  localparam logic [11:0] REG_MEM_DATA0   = 12'h044;
  localparam logic [11:0] REG_SET0        = 12'h100;

  localparam int STATUS_RESET     = 0;
  localparam int STATUS_IDLE      = 1;
  localparam int STATUS_RUNNING   = 2;
  localparam int STATUS_WAITING   = 3;
  localparam int STATUS_BIST_BUSY = 4;
  localparam int STATUS_BIST_DONE = 5;
  localparam int STATUS_BIST_FAIL = 6;

  localparam int SET_CTRL = 0;
  localparam int SET_CODE = 1;
  localparam int SET_REGS = 6;

  localparam int ILV_MACRO = 8;

  // pslverr expected of an access
  localparam int OKAY    = 0;
  localparam int REFUSED = 1;
  localparam int EITHER  = 2;

  // ----------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------

  localparam int APB_DEPTH        = 4096;
  localparam int SMP_DEPTH        = 2048;
  localparam int DEC_DEPTH        = 1024;
  localparam int MEM_DEPTH        = 4096;
  localparam int MAX_BLOCKS       = 8;
  localparam int MAX_PLAN         = 16;
  localparam int BLOCK_WORDS      = 157;
  localparam int CORE_SIDE_CYCLES = 16;
  localparam int APB_HANG_CYCLES  = 64;
  localparam int CORE_SIDE_CLK    = 8;
  localparam int MAX_PRINTED      = 40;

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------

  // The idle reset run keeps rst_n high from time 0, so that its first core
  // reset meets a core that no reset has reached.
  function automatic bit core_reset_at_start();
    string name;
    if ($value$plusargs("test=%s", name) && name == "reset_idle")
      return 1'b0;
    return 1'b1;
  endfunction

  logic        clk       = 1'b0;
  logic        rst_n     = core_reset_at_start() ? 1'b0 : 1'b1;
  logic        pclk      = 1'b0;
  logic        presetn   = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [39:0] smp_data  = '0;
  logic        smp_ready;
  logic        dec_valid;
  logic        dec_first;
  logic        dec_last;
  logic [31:0] dec_data;
  logic        dec_ready = 1'b0;
  logic [11:0] paddr     = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in   = '0;
  logic [31:0] scan_out;

  cortes_teq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .dec_valid (dec_valid),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .dec_data  (dec_data),
    .dec_ready (dec_ready),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  real clk_period_ns  = 1.176;
  real pclk_period_ns = 10.0;

  // The period is read before the first edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.176;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // At 1.176 ns every clk edge falls on a multiple of 4 ps. pclk edges are
  // 1 ps off that grid, so the two clocks never share an edge.
  initial begin
    #0.301;
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // The interface's handshake times hold at the 1.176 ns clk. A slower clk
  // adds its extra time to each clk cycle that they contain.
  function automatic realtime slow_clock_extra_ns(input int clk_cycles);
    if (clk_period_ns <= 1.176)
      return 0.0;
    return clk_cycles * (clk_period_ns - 1.176);
  endfunction

  function automatic int slow_clock_extra_cycles(input int clk_cycles);
    return int'($ceil(slow_clock_extra_ns(clk_cycles) / pclk_period_ns));
  endfunction

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Failures and verdict
  // ----------------------------------------------------------------------

  string test_name = "";
  string step      = "start";
  int    failures  = 0;
  int    checks    = 0;
  bit    finished  = 1'b0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= MAX_PRINTED)
      $display("FAIL %0.3f ns [%s, %s] %s", $realtime, test_name, step, text);
    if (failures == MAX_PRINTED)
      $display("FAIL further failures are counted only");
  endfunction

  function automatic void expect_equal(input logic [127:0] got, input logic [127:0] expected, input string what);
    checks++;
    if (got !== expected)
      fail($sformatf("%s: got %0h, expected %0h", what, got, expected));
  endfunction

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (!condition)
      fail(what);
  endfunction

  // ----------------------------------------------------------------------
  // Random stalls
  // ----------------------------------------------------------------------

  logic [31:0] stream_random = 32'h1234_5678;
  logic [31:0] ready_random  = 32'h0BAD_F00D;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit stream_chance(input int percent);
    stream_random = xorshift(stream_random);
    return (stream_random % 100) < percent;
  endfunction

  function automatic bit ready_chance(input int percent);
    ready_random = xorshift(ready_random);
    return (ready_random % 100) < percent;
  endfunction

  // ----------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------

  logic [43:0]  apb_list [APB_DEPTH];
  logic [47:0]  smp_list [SMP_DEPTH];
  logic [35:0]  dec_list [DEC_DEPTH];
  logic [139:0] mem_list [MEM_DEPTH];

  int apb_count = 0;
  int smp_count = 0;
  int dec_count = 0;
  int mem_count = 0;

  int smp_blocks = 0;
  int dec_blocks = 0;
  int smp_block_start [MAX_BLOCKS];
  int dec_block_start [MAX_BLOCKS];
  int dec_block_words [MAX_BLOCKS];

  logic [31:0] set_shadow [4][SET_REGS];
  bit          set_written [4];
  int          scratch_word = 255;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit in_table_region(input int word);
    int base;
    int length;
    for (int set = 0; set < 4; set++) begin
      if (set_written[set]) begin
        base   = int'(set_shadow[set][SET_CODE][23:16]);
        length = (int'(set_shadow[set][SET_CODE][11:0]) + 10) / 11;
        if (word >= base && word < base + length)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_case(input string name, input bit with_memory);
    string base;
    int    words;
    int    set;
    int    index;
    base = {"tests/cases/", name};
    step = {"loading case ", name};

    foreach (apb_list[i]) apb_list[i] = '0;
    foreach (smp_list[i]) smp_list[i] = '0;
    foreach (dec_list[i]) dec_list[i] = '0;
    foreach (mem_list[i]) mem_list[i] = '0;
    foreach (set_written[i]) set_written[i] = 1'b0;
    for (int s = 0; s < 4; s++)
      for (int r = 0; r < SET_REGS; r++)
        set_shadow[s][r] = (r == SET_CTRL) ? 32'h0000_000C : 32'h0;

    if (!file_exists({base, ".apb.hex"}) || !file_exists({base, ".smp.hex"}) || !file_exists({base, ".dec.hex"})
        || (with_memory && !file_exists({base, ".mem.hex"}))) begin
      fail({"case files missing: ", base, ".*.hex"});
      finish_run();
    end
    $readmemh({base, ".apb.hex"}, apb_list);
    $readmemh({base, ".smp.hex"}, smp_list);
    $readmemh({base, ".dec.hex"}, dec_list);
    if (with_memory)
      $readmemh({base, ".mem.hex"}, mem_list);

    // APB writes and the configuration they leave
    apb_count = -1;
    for (int i = 0; i < APB_DEPTH; i++) begin
      if (apb_list[i] == 44'hFFF_FFFF_FFFF) begin
        apb_count = i;
        break;
      end
      if (apb_list[i][43:32] >= REG_SET0 && apb_list[i][43:32] < REG_SET0 + 12'h080 && apb_list[i][36:32] < 5'd24) begin
        set = int'((apb_list[i][43:32] - REG_SET0) >> 5);
        set_shadow[set][int'(apb_list[i][36:34])] = apb_list[i][31:0];
        set_written[set] = 1'b1;
      end
    end

    // sample blocks
    smp_count  = -1;
    smp_blocks = 0;
    for (int i = 0; i < SMP_DEPTH; i++) begin
      if (smp_list[i] == 48'hFFFF_FFFF_FFFF) begin
        smp_count = i;
        break;
      end
      if (smp_list[i][40]) begin
        if (smp_blocks < MAX_BLOCKS)
          smp_block_start[smp_blocks] = i;
        smp_blocks++;
      end
    end

    // decoded blocks
    dec_count  = -1;
    dec_blocks = 0;
    for (int i = 0; i < DEC_DEPTH; i++) begin
      if (dec_list[i] == 36'hF_FFFF_FFFF) begin
        dec_count = i;
        break;
      end
      if (dec_list[i][33]) begin
        if (dec_blocks < MAX_BLOCKS)
          dec_block_start[dec_blocks] = i;
        dec_blocks++;
      end
    end

    mem_count = 0;
    if (with_memory) begin
      mem_count = -1;
      for (int i = 0; i < MEM_DEPTH; i++) begin
        if (mem_list[i][139:136] == 4'hF) begin
          mem_count = i;
          break;
        end
      end
    end

    // case consistency
    if (apb_count < 0 || smp_count < 0 || dec_count < 0 || mem_count < 0)
      fail({"a case file of ", name, " has no end marker within the bench's depth"});
    if (smp_blocks == 0 || smp_blocks > MAX_BLOCKS || smp_blocks != dec_blocks || smp_count != smp_blocks * BLOCK_WORDS)
      fail($sformatf("case %s: %0d sample words in %0d blocks, %0d decoded blocks", name, smp_count, smp_blocks, dec_blocks));
    for (int b = 0; b < smp_blocks && b < MAX_BLOCKS; b++)
      if (smp_block_start[b] != b * BLOCK_WORDS)
        fail($sformatf("case %s: sample block %0d starts at word %0d", name, b, smp_block_start[b]));
    for (int b = 0; b < dec_blocks && b < MAX_BLOCKS; b++) begin
      index = dec_block_start[b];
      words = 1 + (int'(dec_list[index][23:12]) + 31) / 32;
      dec_block_words[b] = words;
      if (index + words > dec_count || !dec_list[index + words - 1][32])
        fail($sformatf("case %s: decoded block %0d does not end after %0d words", name, b, words));
    end
    if (failures != 0)
      finish_run();

    scratch_word = -1;
    for (int word = 255; word >= 0; word--)
      if (scratch_word < 0 && !in_table_region(word - 1) && !in_table_region(word))
        scratch_word = word;
    if (scratch_word < 1) begin
      fail({"case ", name, " leaves no free table word"});
      finish_run();
    end
    $display("case %s: %0d APB writes, %0d blocks, %0d decoded words, %0d memory words", name, apb_count, smp_blocks, dec_count, mem_count);
  endtask

  // A copy of a case block whose header names another set and tag. Only the
  // decoded header changes with it.
  function automatic int derive_block(input int block, input int set, input logic [7:0] tag);
    int copy;
    copy = smp_blocks;
    for (int w = 0; w < BLOCK_WORDS; w++)
      smp_list[smp_count + w] = smp_list[smp_block_start[block] + w];
    smp_list[smp_count][2:1]  = 2'(set);
    smp_list[smp_count][15:8] = tag;
    for (int w = 0; w < dec_block_words[block]; w++)
      dec_list[dec_count + w] = dec_list[dec_block_start[block] + w];
    dec_list[dec_count][9:8] = 2'(set);
    dec_list[dec_count][7:0] = tag;

    smp_block_start[copy] = smp_count;
    dec_block_start[copy] = dec_count;
    dec_block_words[copy] = dec_block_words[block];
    smp_count += BLOCK_WORDS;
    dec_count += dec_block_words[block];
    smp_blocks++;
    dec_blocks++;
    return copy;
  endfunction

  function automatic int block_set(input int block);
    return int'(smp_list[smp_block_start[block]][2:1]);
  endfunction

  function automatic int set_iterations(input int set);
    return int'(set_shadow[set][SET_CTRL][3:2]) + 1;
  endfunction

  function automatic logic [11:0] set_address(input int set, input int register);
    return REG_SET0 + 12'(set * 32 + register * 4);
  endfunction

  // ----------------------------------------------------------------------
  // Watchdog
  // ----------------------------------------------------------------------

  realtime deadline_ns = 300_000.0;

  // budget of one block, with a third in hand over the specification's target
  function automatic realtime block_budget_ns(input int iterations);
    return (iterations * 34_000.0 + 4_000.0) * clk_period_ns;
  endfunction

  function automatic realtime configuration_budget_ns();
    return apb_count * (300.0 + slow_clock_extra_ns(CORE_SIDE_CLK)) + 5_000.0;
  endfunction

  function automatic void allow(input realtime more_ns);
    deadline_ns = $realtime + more_ns;
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > deadline_ns && !finished) begin
        fail("watchdog: the step did not end in its time");
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reset checks
  // ----------------------------------------------------------------------

  bit core_checking = 1'b0;
  bit apb_checking  = 1'b0;

  // Both resets are asserted between edges, so a 0 seen at an edge means the
  // assertion came before it, and nothing may move at that edge.
  always @(posedge clk) begin
    if (core_checking && !rst_n) begin
      if (smp_ready)
        fail("smp_ready is 1 while rst_n is asserted");
      if (dec_valid)
        fail("dec_valid is 1 while rst_n is asserted");
    end
  end

  int apb_reset_edges = 0;

  // irq is a registered output, so it is judged from the second edge.
  always @(posedge pclk) begin
    apb_reset_edges <= presetn ? 0 : apb_reset_edges + 1;
    if (apb_checking && !presetn) begin
      if (pready)
        fail("pready is 1 while presetn is asserted");
      if (irq && apb_reset_edges >= 1)
        fail("irq is 1 while presetn is asserted");
    end
  end

  // rst_n and presetn move a quarter period after a clk negedge or 2.05 ns
  // after a pclk posedge, times that no edge of either clock meets.
  task automatic set_core_reset(input logic level);
    @(negedge clk);
    #(clk_period_ns / 4.0);
    rst_n = level;
  endtask

  task automatic set_core_reset_after_pclk(input logic level);
    @(posedge pclk);
    #2.05;
    rst_n = level;
  endtask

  task automatic set_apb_reset_after_pclk(input logic level);
    @(posedge pclk);
    #2.05;
    presetn = level;
  endtask

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------

  logic [31:0] apb_rdata    = '0;
  logic        apb_error    = 1'b0;
  bit          apb_done     = 1'b0;
  int          apb_cycles   = 0;
  int          core_side_most = 0;
  realtime     apb_end_time = -1.0;
  event        apb_access_edge;

  function automatic bit core_side(input logic [11:0] address);
    return address == REG_BIST_START || address == REG_TABLE_WRITE || address == REG_MEM_ADDR;
  endfunction

  // Drives on pclk negedges and samples on posedges. apb_cycles counts the
  // setup edge and every access edge up to pready.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int reset_edges;
    if ($realtime != apb_end_time)
      @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? data : 32'h0;
    @(negedge pclk);
    penable <= 1'b1;
    apb_cycles  = 1;
    apb_done    = 1'b0;
    reset_edges = 0;
    forever begin
      @(posedge pclk);
      apb_cycles++;
      if (!presetn) begin
        reset_edges++;
        if (reset_edges >= 3)
          break;
      end
      else if (pready) begin
        apb_done = 1'b1;
        break;
      end
      if (apb_cycles == 2)
        -> apb_access_edge;
      if (apb_cycles >= APB_HANG_CYCLES + slow_clock_extra_cycles(CORE_SIDE_CLK)) begin
        fail($sformatf("pready hangs: no response to the access at %03h in %0d pclk cycles", address, apb_cycles));
        break;
      end
    end
    apb_rdata = prdata;
    apb_error = pslverr;
    if (apb_done) begin
      checks++;
      if (core_side(address) && apb_cycles > core_side_most)
        core_side_most = apb_cycles;
      if (apb_cycles < 3)
        fail($sformatf("access at %03h completed without a wait state", address));
      if (core_side(address) && apb_cycles > CORE_SIDE_CYCLES + slow_clock_extra_cycles(CORE_SIDE_CLK))
        fail($sformatf("core-side access at %03h took %0d pclk cycles", address, apb_cycles));
    end
    @(negedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    apb_end_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int outcome, input string what);
    apb_access(1'b1, address, data);
    if (apb_done && outcome != EITHER) begin
      checks++;
      if (apb_error !== logic'(outcome == REFUSED))
        fail($sformatf("%s: write of %08h at %03h gave pslverr %b", what, data, address, apb_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input string what);
    apb_access(1'b0, address, 32'h0);
    if (apb_done) begin
      checks++;
      if (apb_error !== 1'b0)
        fail($sformatf("%s: read at %03h gave pslverr", what, address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    apb_read(address, what);
    if (apb_done)
      expect_equal(apb_rdata & mask, expected & mask, $sformatf("%s (read at %03h)", what, address));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, "STATUS");
    status = apb_rdata;
  endtask

  // Polls STATUS until (STATUS & mask) == value.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input realtime limit_ns, input string what);
    realtime start;
    logic [31:0] status;
    start = $realtime;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: STATUS stayed %02h, waiting for %02h under mask %02h", what, status[7:0], value[7:0], mask[7:0]));
        break;
      end
    end
  endtask

  task automatic check_identity();
    step = "identity";
    apb_read(REG_ID, "ID");
    expect_equal(apb_rdata[31:8], 24'hC7E000, "ID bits 31:8");
    expect_true(apb_rdata[7:0] >= 8'd14 && apb_rdata[7:0] <= 8'd24, $sformatf("ID gives %0d lanes, outside 14 to 24", apb_rdata[7:0]));
    wait_status(32'h7F, 32'h1 << STATUS_IDLE, 2_000.0 + slow_clock_extra_ns(16), "idle after reset");
  endtask

  // ----------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------

  // Applies the case's APB writes, all but the set control words first.
  task automatic apply_configuration(input bit others, input bit controls);
    logic [11:0] address;
    bit          control;
    step = "configuration";
    for (int i = 0; i < apb_count; i++) begin
      address = apb_list[i][43:32];
      control = address >= REG_SET0 && address < REG_SET0 + 12'h080 && address[4:0] == 5'h00;
      if ((control && controls) || (!control && others))
        apb_write(address, apb_list[i][31:0], OKAY, $sformatf("configuration write %0d", i));
    end
  endtask

  task automatic configure();
    allow(configuration_budget_ns());
    apply_configuration(1'b1, 1'b0);
    apply_configuration(1'b0, 1'b1);
  endtask

  // defined fields of CTRL, CODE, RATE, JP1, JP2 and JTAIL
  function automatic logic [31:0] set_field_mask(input int register);
    case (register)
      0:       return 32'h0000_00FF;
      1:       return 32'h00FF_0FFF;
      2:       return 32'h0000_3FFF;
      default: return 32'h0000_0FFF;
    endcase
  endfunction

  task automatic check_set_registers(input string what);
    for (int set = 0; set < 4; set++)
      for (int register = 0; register < SET_REGS; register++)
        apb_check(set_address(set, register), set_shadow[set][register], set_field_mask(register),
                  $sformatf("%s: set %0d register %0d", what, set, register));
  endtask

  function automatic logic [31:0] set_reset_value(input int register);
    return register == SET_CTRL ? 32'h0000_000C : 32'h0;
  endfunction

  // a pattern that differs between sets and registers, or its complement
  function automatic logic [31:0] set_pattern(input int set, input int register, input int pattern);
    logic [31:0] base;
    int          turn;
    base = 32'hA5C3_4E17;
    turn = set * 6 + register + 1;
    base = (base << turn) | (base >> (32 - turn));
    return (pattern == 0 ? base : ~base) & set_field_mask(register);
  endfunction

  // Every set field through both values of each bit and the iteration field
  // through all four values, then every register back to its reset value.
  task automatic exercise_set_registers();
    logic [31:0] value;
    step = "set registers at reset";
    for (int set = 0; set < 4; set++)
      for (int register = 0; register < SET_REGS; register++)
        apb_check(set_address(set, register), set_reset_value(register), set_field_mask(register),
                  $sformatf("set %0d register %0d after presetn", set, register));

    for (int pattern = 0; pattern < 2; pattern++) begin
      step = $sformatf("set register pattern %0d", pattern);
      for (int set = 0; set < 4; set++)
        for (int register = 0; register < SET_REGS; register++)
          apb_write(set_address(set, register), set_pattern(set, register, pattern), OKAY, "set register pattern");
      for (int set = 0; set < 4; set++)
        for (int register = 0; register < SET_REGS; register++)
          apb_check(set_address(set, register), set_pattern(set, register, pattern), set_field_mask(register),
                    $sformatf("set %0d register %0d after pattern %0d", set, register, pattern));
    end

    step = "iteration field";
    for (int round = 0; round < 4; round++) begin
      for (int set = 0; set < 4; set++)
        apb_write(set_address(set, SET_CTRL), 32'((round + set) % 4) << 2, OKAY, "set control");
      for (int set = 0; set < 4; set++)
        apb_check(set_address(set, SET_CTRL), 32'((round + set) % 4) << 2, set_field_mask(SET_CTRL),
                  $sformatf("set %0d control with %0d iterations", set, (round + set) % 4 + 1));
    end

    step = "other registers";
    apb_write(REG_IRQ_ENABLE, 32'h5, OKAY, "IRQ_ENABLE");
    apb_check(REG_IRQ_ENABLE, 32'h5, 32'h7, "IRQ_ENABLE read back");
    apb_write(REG_IRQ_ENABLE, 32'h2, OKAY, "IRQ_ENABLE");
    apb_check(REG_IRQ_ENABLE, 32'h2, 32'h7, "IRQ_ENABLE read back");
    apb_write(REG_TABLE_ADDR, 32'hA5, OKAY, "TABLE_ADDR");
    apb_check(REG_TABLE_ADDR, 32'hA5, 32'hFF, "TABLE_ADDR read back");
    apb_write(REG_TABLE_ADDR, 32'h5A, OKAY, "TABLE_ADDR");
    apb_check(REG_TABLE_ADDR, 32'h5A, 32'hFF, "TABLE_ADDR read back");
    for (int part = 0; part < 4; part++) begin
      value = set_pattern(part, 0, 0) ^ 32'h3C96_C369;
      apb_write(REG_TABLE_DATA0 + 12'(4 * part), value, OKAY, "TABLE_DATA");
      apb_check(REG_TABLE_DATA0 + 12'(4 * part), value, 32'hFFFF_FFFF, "TABLE_DATA read back");
    end

    step = "registers back to reset values";
    apb_write(REG_IRQ_ENABLE, 32'h0, OKAY, "IRQ_ENABLE");
    for (int set = 0; set < 4; set++)
      for (int register = 0; register < SET_REGS; register++)
        apb_write(set_address(set, register), set_reset_value(register), OKAY, "set register");
  endtask

  task automatic write_table_word(input int word, input logic [127:0] data, input int outcome, input string what);
    apb_write(REG_TABLE_ADDR, 32'(word), OKAY, "TABLE_ADDR");
    for (int part = 0; part < 4; part++)
      apb_write(REG_TABLE_DATA0 + 12'(4 * part), data[32 * part +: 32], OKAY, "TABLE_DATA");
    apb_write(REG_TABLE_WRITE, 32'h1, outcome, what);
  endtask

  task automatic read_memory(input int macro, input int word, input int parts, input int outcome, output logic [127:0] data);
    data = '0;
    apb_write(REG_MEM_ADDR, 32'(word << 8 | macro), outcome, $sformatf("MEM_ADDR macro %0d word %0d", macro, word));
    if (outcome == REFUSED)
      return;
    for (int part = 0; part < parts; part++) begin
      apb_read(REG_MEM_DATA0 + 12'(4 * part), "MEM_DATA");
      data[32 * part +: 32] = apb_rdata;
    end
  endtask

  // ----------------------------------------------------------------------
  // Sample stream
  // ----------------------------------------------------------------------

  int     stream_percent = 100;
  bit     feeder_busy    = 1'b0;
  int     feeder_taken   = 0;
  longint feeder_end_cycle = 0;

  // Words are offered on clk negedges and counted at posedges. An offered
  // word stays valid until it is taken.
  task automatic send_words(input int first, input int count);
    int index;
    bit offered;
    feeder_busy  = 1'b1;
    feeder_taken = 0;
    index        = first;
    offered      = 1'b0;
    while (index < first + count) begin
      @(negedge clk);
      if (!offered)
        offered = stream_chance(stream_percent);
      smp_valid <= offered;
      smp_first <= smp_list[index][40];
      smp_data  <= smp_list[index][39:0];
      @(posedge clk);
      if (offered && smp_ready) begin
        index++;
        feeder_taken++;
        offered = 1'b0;
      end
    end
    feeder_end_cycle = cycle;
    @(negedge clk);
    smp_valid <= 1'b0;
    smp_first <= 1'b0;
    feeder_busy = 1'b0;
  endtask

  task automatic send_block(input int block);
    send_words(smp_block_start[block], BLOCK_WORDS);
  endtask

  task automatic start_block(input int block);
    feeder_busy  = 1'b1;
    feeder_taken = 0;
    fork
      send_block(block);
    join_none
  endtask

  // ----------------------------------------------------------------------
  // Decoded stream
  // ----------------------------------------------------------------------

  int      ready_percent = 100;
  int      dec_plan [MAX_PLAN];
  int      dec_plan_count    = 0;
  int      dec_plan_position = 0;
  int      dec_offset        = 0;
  bit      dec_in_block      = 1'b0;
  bit      dec_expect_first  = 1'b0;
  bit      dec_cut_seen      = 1'b0;
  int      dec_words         = 0;
  longint  dec_last_cycle  [MAX_PLAN];
  realtime dec_last_time   [MAX_PLAN];
  logic    irq_at_last     [MAX_PLAN];

  function automatic void plan_block(input int block);
    dec_plan[dec_plan_count] = block;
    dec_plan_count++;
  endfunction

  // A core reset ends the block being sent; the next word must open a block.
  function automatic void cut_decoded_block();
    if (dec_in_block) begin
      dec_plan_position++;
      dec_offset   = 0;
      dec_in_block = 1'b0;
      dec_cut_seen = 1'b1;
    end
    dec_expect_first = 1'b1;
  endfunction

  // receivers of the decoded stream
  localparam int RECEIVER_RANDOM    = 0;
  localparam int RECEIVER_ALTERNATE = 1;
  localparam int RECEIVER_FOLLOWING = 2;

  int     receiver          = RECEIVER_RANDOM;
  bit     alternate_started = 1'b0;
  longint alternate_phase   = 0;
  logic   valid_before      = 1'b0;

  always @(posedge clk)
    valid_before <= dec_valid;

  // The alternating receiver takes its phase from the first offer, so that
  // it is ready in the cycles after each offer and never in the offer cycle.
  always @(negedge clk) begin
    case (receiver)
      RECEIVER_ALTERNATE: begin
        if (!alternate_started && dec_valid) begin
          alternate_started = 1'b1;
          alternate_phase   = cycle;
        end
        dec_ready <= alternate_started && (cycle - alternate_phase) % 2 == 1;
      end
      RECEIVER_FOLLOWING: dec_ready <= valid_before;
      default:            dec_ready <= ready_chance(ready_percent);
    endcase
  end

  // valid/ready protocol
  bit          offer_pending   = 1'b0;
  logic [33:0] offer_word      = '0;
  longint      offer_cycle     = 0;
  bit          reset_between   = 1'b0;
  int          protocol_misses = 0;

  always @(negedge rst_n)
    reset_between = 1'b1;

  // A word offered without a transfer is offered again, unchanged, at the
  // next edge. A core reset in between may withdraw it.
  always @(posedge clk) begin
    if (core_checking && offer_pending && !reset_between && rst_n) begin
      if (!dec_valid || {dec_first, dec_last, dec_data} !== offer_word) begin
        protocol_misses++;
        if (protocol_misses == 1)
          fail($sformatf("dec_valid protocol: word %09h offered at clk edge %0d and not taken is %s at the next edge",
                         offer_word, offer_cycle, dec_valid ? $sformatf("changed to %09h", {dec_first, dec_last, dec_data}) : "withdrawn"));
      end
    end
    offer_pending = dec_valid && !dec_ready && rst_n;
    offer_word    = {dec_first, dec_last, dec_data};
    offer_cycle   = cycle;
    reset_between = 1'b0;
  end

  always @(posedge clk) begin
    if (core_checking && dec_valid && dec_ready)
      take_decoded_word();
  end

  function automatic void take_decoded_word();
    logic [33:0] got;
    logic [33:0] expected;
    int          block;
    got = {dec_first, dec_last, dec_data};
    dec_words++;
    checks++;
    if (dec_plan_position >= dec_plan_count) begin
      fail($sformatf("decoded word %09h after the last expected block", got));
      return;
    end
    block    = dec_plan[dec_plan_position];
    expected = dec_list[dec_block_start[block] + dec_offset][33:0];
    if (dec_expect_first && !dec_first)
      fail($sformatf("the first decoded word after a core reset has no dec_first: %09h", got));
    if (dec_first && dec_in_block)
      fail($sformatf("dec_first inside decoded block %0d at word %0d with no core reset", dec_plan_position, dec_offset));
    dec_expect_first = 1'b0;
    if (got !== expected)
      fail($sformatf("decoded block %0d (case block %0d) word %0d: got first %b last %b data %08h, expected first %b last %b data %08h",
                     dec_plan_position, block, dec_offset, got[33], got[32], got[31:0], expected[33], expected[32], expected[31:0]));
    dec_in_block = 1'b1;
    dec_offset++;
    if (dec_last || dec_offset >= dec_block_words[block]) begin
      if (dec_offset != dec_block_words[block])
        fail($sformatf("decoded block %0d ended after %0d words, expected %0d", dec_plan_position, dec_offset, dec_block_words[block]));
      dec_last_cycle[dec_plan_position] = cycle;
      dec_last_time[dec_plan_position]  = $realtime;
      irq_at_last[dec_plan_position]    = irq;
      dec_plan_position++;
      dec_offset   = 0;
      dec_in_block = 1'b0;
    end
  endfunction

  // cycle of the first offer of a decoded header, once armed
  bit     header_watch = 1'b0;
  longint header_cycle = 0;

  always @(posedge clk) begin
    if (header_watch && dec_valid && dec_first) begin
      header_cycle = cycle;
      header_watch = 1'b0;
    end
  end

  task automatic wait_decoded(input int blocks);
    step = $sformatf("decoding block %0d", blocks - 1);
    wait (dec_plan_position >= blocks);
  endtask

  // As wait_decoded, but gives up after limit_ns, so that a run goes on to
  // its next point.
  task automatic wait_decoded_within(input int blocks, input realtime limit_ns, output bit arrived);
    realtime start;
    start = $realtime;
    while (dec_plan_position < blocks && $realtime - start < limit_ns)
      @(posedge clk);
    arrived = dec_plan_position >= blocks;
  endtask

  // A block that never completes is cleared by a 16-cycle core reset, and
  // the plan moves past it.
  task automatic clear_stuck_block();
    set_core_reset(1'b0);
    repeat (16) @(posedge clk);
    if (!dec_in_block && dec_plan_position < dec_plan_count)
      dec_plan_position++;
    cut_decoded_block();
    set_core_reset(1'b1);
    repeat (4) @(posedge pclk);
  endtask

  // ----------------------------------------------------------------------
  // Start and end of a run
  // ----------------------------------------------------------------------

  task automatic start_up();
    step = "power-on reset";
    repeat (4) @(posedge pclk);
    set_apb_reset_after_pclk(1'b1);
    apb_checking = 1'b1;
    set_core_reset(1'b1);
    core_checking = 1'b1;
    repeat (4) @(posedge pclk);
    check_identity();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (dec_plan_position < dec_plan_count)
      fail($sformatf("%0d of %0d expected decoded blocks arrived", dec_plan_position, dec_plan_count));
    if (protocol_misses > 1)
      $display("dec_valid protocol: %0d offers withdrawn or changed without a transfer", protocol_misses);
    $display("%s: %0d checks, %0d decoded words, %0d failed, %0.1f us simulated", test_name, checks, dec_words, failures,
             $realtime / 1000.0);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d failed checks in %s)", failures, test_name);
      $error("%0d failed checks", failures);
    end
    $finish;
  endtask

  task automatic end_idle();
    step = "return to idle";
    wait_status(32'h1E, 32'h1 << STATUS_IDLE, 3_000.0 + slow_clock_extra_ns(16), "idle after the last block");
  endtask

  // ----------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------

  // Two 32QAM blocks back to back with no stall. The second block waits in
  // its buffer, so the gap between the two last words is one block period.
  task automatic run_workload();
    longint period_cycles;
    int     iterations;
    load_case("workload", 1'b0);
    start_up();
    configure();
    iterations = set_iterations(block_set(1));
    plan_block(0);
    plan_block(1);
    allow(2 * block_budget_ns(iterations));
    step = "streaming";
    send_words(0, 2 * BLOCK_WORDS);

    // both buffers full
    step = "both buffers full";
    repeat (4) @(posedge clk);
    for (int i = 0; i < 20_000 && dec_plan_position == 0 && !dec_in_block; i++) begin
      @(posedge clk);
      if (smp_ready) begin
        fail("smp_ready is 1 while both sample buffers hold blocks");
        break;
      end
    end

    wait_decoded(2);
    expect_true(feeder_end_cycle < dec_last_cycle[0], "the second block was not buffered before the first ended");
    period_cycles = dec_last_cycle[1] - dec_last_cycle[0];
    $display("workload: block period %0d clk cycles over %0d iterations", period_cycles, iterations);
    $display("FIGURE iteration_cycles %0d", (period_cycles + iterations / 2) / iterations);
    $display("FIGURE steady_from_ns %0.1f", dec_last_time[0]);
    $display("FIGURE steady_to_ns %0.1f", dec_last_time[1]);
    end_idle();
  endtask

  // One or more blocks with random gaps and back-pressure.
  task automatic run_blocks(input string name);
    int total;
    load_case(name, 1'b0);
    start_up();
    configure();
    stream_percent = 70;
    ready_percent  = 60;
    total = 0;
    for (int b = 0; b < smp_blocks; b++) begin
      plan_block(b);
      total += set_iterations(block_set(b));
    end
    allow(total * 34_000.0 * clk_period_ns * 1.2 + smp_blocks * 20_000.0);

    if (name == "qam16") begin
      step = "block done interrupt";
      apb_write(REG_IRQ_ENABLE, 32'h1, OKAY, "IRQ_ENABLE");
      apb_check(REG_IRQ_ENABLE, 32'h1, 32'h7, "IRQ_ENABLE read back");
      apb_check(12'h018, 32'h0, 32'hFFFF_FFFF, "unused address");
      apb_write(12'h018, 32'hFFFF_FFFF, OKAY, "unused address");
      apb_check(12'h018, 32'h0, 32'hFFFF_FFFF, "unused address after a write");
    end
    if (name == "qam32") begin
      step = "stream errors";
      apb_write(REG_IRQ_ENABLE, 32'h4, OKAY, "IRQ_ENABLE");
      send_words(3, 1);
      wait_irq(1'b1, 20, "stream error after a word where a header is expected");
      apb_check(REG_IRQ_STATUS, 32'h4, 32'h7, "IRQ_STATUS after a word where a header is expected");
      apb_write(REG_IRQ_STATUS, 32'h4, OKAY, "IRQ_STATUS clear");
      apb_check(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after clearing");
      expect_true(!irq, "irq stays 1 after IRQ_STATUS is cleared");
      run_close_stream_faults();
      send_words(0, 30);
    end

    step = "streaming";
    send_words(0, smp_count);
    wait_decoded(smp_blocks);

    if (name == "qam16") begin
      step = "block done interrupt";
      expect_true(irq_at_last[0] === 1'b0, "irq was 1 before the last decoded word was taken");
      wait_irq(1'b1, 20, "block done");
      apb_check(REG_IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS after the block");
      apb_write(REG_IRQ_STATUS, 32'h1, OKAY, "IRQ_STATUS clear");
      apb_check(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after clearing");
      expect_true(!irq, "irq stays 1 after IRQ_STATUS is cleared");
    end
    if (name == "qam32")
      apb_check(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after a header inside a block");
    if (name == "mixed")
      run_exchanged_sets();
    if (name == "qam16")
      run_receivers();
    end_idle();
  endtask

  // Stream faults closer together than a pclk period. Each one sets stream
  // error, so none may cancel another. The group starts just after a pclk
  // edge, so that all of it falls between the same two pclk edges.
  task automatic send_stream_faults(input int count, input int spacing, output bit spaced);
    longint previous;
    spaced   = 1'b1;
    previous = 0;
    @(posedge pclk);
    for (int k = 0; k < count; k++) begin
      if (k > 0) begin
        repeat (spacing - 1) begin
          @(negedge clk);
          smp_valid <= 1'b0;
        end
      end
      @(negedge clk);
      smp_valid <= 1'b1;
      smp_first <= 1'b0;
      smp_data  <= smp_list[3 + k][39:0];
      @(posedge clk);
      while (!smp_ready) begin
        spaced = 1'b0;
        @(posedge clk);
      end
      if (k > 0 && cycle - previous != spacing)
        spaced = 1'b0;
      previous = cycle;
    end
    @(negedge clk);
    smp_valid <= 1'b0;
  endtask

  task automatic run_close_stream_faults();
    int    count [4];
    int    spacing [4];
    bit    spaced;
    string what;
    count   = '{2, 4, 2, 2};
    spacing = '{1, 1, 2, 3};
    for (int point = 0; point < 4; point++) begin
      what = spacing[point] == 1 ? $sformatf("%0d stream faults in consecutive clk cycles", count[point])
                                 : $sformatf("2 stream faults %0d clk cycles apart", spacing[point]);
      step = what;
      send_stream_faults(count[point], spacing[point], spaced);
      expect_true(spaced, $sformatf("%s: the words were not taken at that spacing", what));
      repeat (20) @(posedge pclk);
      expect_true(irq === 1'b1, $sformatf("%s: irq is %b twenty pclk cycles later", what, irq));
      apb_check(REG_IRQ_STATUS, 32'h4, 32'h7, $sformatf("IRQ_STATUS after %s", what));
      apb_write(REG_IRQ_STATUS, 32'h4, OKAY, "IRQ_STATUS clear");
    end
  endtask

  // A block under each receiver that is ready only in cycles in which a
  // word offered for one cycle alone would be withdrawn.
  task automatic run_receivers();
    string receiver_name [3];
    bit    arrived;
    int    words;
    receiver_name = '{"random receiver", "receiver ready in every second cycle", "receiver ready after a cycle of dec_valid"};
    end_idle();
    for (int mode = RECEIVER_ALTERNATE; mode <= RECEIVER_FOLLOWING; mode++) begin
      step = receiver_name[mode];
      allow(2 * block_budget_ns(set_iterations(block_set(0))) + 20_000.0);
      plan_block(0);
      words             = dec_words;
      alternate_started = 1'b0;
      receiver          = mode;
      send_block(0);
      wait_decoded_within(dec_plan_count, block_budget_ns(set_iterations(block_set(0))), arrived);
      if (!arrived) begin
        fail($sformatf("%s: the block did not complete, %0d decoded words taken in %0.1f us",
                       receiver_name[mode], dec_words - words, block_budget_ns(set_iterations(block_set(0))) / 1000.0));
        clear_stuck_block();
      end
      receiver = RECEIVER_RANDOM;
      end_idle();
    end
  endtask

  // The two sets exchange their contents between blocks, and the first
  // block follows its configuration to the other set under a new tag.
  task automatic run_exchanged_sets();
    int          first_set;
    int          second_set;
    int          copy;
    logic [31:0] held;
    end_idle();
    step       = "sets exchanged";
    first_set  = block_set(0);
    second_set = block_set(1);
    for (int register = 0; register < SET_REGS; register++) begin
      apb_write(set_address(first_set, register), set_shadow[second_set][register], OKAY, "set register exchanged");
      apb_write(set_address(second_set, register), set_shadow[first_set][register], OKAY, "set register exchanged");
      held = set_shadow[first_set][register];
      set_shadow[first_set][register]  = set_shadow[second_set][register];
      set_shadow[second_set][register] = held;
    end
    check_set_registers("sets after the exchange");

    copy = derive_block(0, second_set, ~smp_list[smp_block_start[0]][15:8]);
    plan_block(copy);
    allow(block_budget_ns(set_iterations(second_set)) + 20_000.0);
    step = "block on the exchanged set";
    send_block(copy);
    wait_decoded(dec_plan_count);
  endtask

  task automatic wait_irq(input logic level, input int pclk_cycles, input string what);
    int waited;
    waited = 0;
    while (irq !== level && waited < pclk_cycles) begin
      @(posedge pclk);
      waited++;
    end
    expect_true(irq === level, $sformatf("%s: irq not %b after %0d pclk cycles", what, level, pclk_cycles));
  endtask

  // A full-K block, then every listed memory word through MEM_ADDR.
  task automatic run_fullk(input string name);
    logic [127:0] got;
    logic [127:0] expected;
    int           macro;
    int           word;
    int           parts;
    int           wrong [16];
    int           listed [16];
    load_case(name, 1'b1);
    start_up();
    configure();
    plan_block(0);
    allow(block_budget_ns(set_iterations(block_set(0))));
    step = "streaming";
    send_words(0, BLOCK_WORDS);
    wait_decoded(1);
    end_idle();

    step = "memory contents";
    allow(mem_count * 600.0 + 10_000.0);
    foreach (wrong[m]) begin
      wrong[m]  = 0;
      listed[m] = 0;
    end
    for (int i = 0; i < mem_count; i++) begin
      macro    = int'(mem_list[i][139:136]);
      word     = int'(mem_list[i][135:128]);
      expected = mem_list[i][127:0];
      // A 64-bit macro's upper half is read once per macro.
      parts = (expected[127:64] != 0 || i == 0 || mem_list[i - 1][139:136] != mem_list[i][139:136]) ? 4 : 2;
      read_memory(macro, word, parts, OKAY, got);
      // A block never writes bits 63:56 of an extrinsic word.
      if (macro == 5 || macro == 6)
        got[63:56] = expected[63:56];
      checks++;
      listed[macro]++;
      if (got !== expected) begin
        wrong[macro]++;
        fail($sformatf("macro %0d word %0d: got %032h, expected %032h", macro, word, got, expected));
      end
    end
    foreach (listed[m])
      if (listed[m] > 0)
        $display("%s: macro %0d, %0d of %0d listed words differ", name, m, wrong[m], listed[m]);
  endtask

  // rst_n falls while samples and decoded words both flow and a table write
  // is in flight, then rises under an access in the first pclk cycle.
  bit     discard_done    = 1'b0;
  longint last_word_cycle = 0;

  task automatic run_reset_core();
    logic [127:0] pattern_a;
    logic [127:0] pattern_b;
    logic [127:0] pattern_c;
    logic [127:0] got;
    logic [31:0]  table_address;
    logic         late_error;
    load_case("qam16", 1'b0);
    start_up();
    configure();
    pattern_a = 128'hA5A5_0001_A5A5_0002_A5A5_0003_A5A5_0004;
    pattern_b = 128'h5A5A_1001_5A5A_1002_5A5A_1003_5A5A_1004;
    pattern_c = 128'hC3C3_2001_C3C3_2002_C3C3_2003_C3C3_2004;

    step = "scratch table word";
    write_table_word(scratch_word, pattern_a, OKAY, "table write while idle");
    apb_check(REG_TABLE_ADDR, 32'((scratch_word + 1) % 256), 32'hFF, "TABLE_ADDR after a table write");

    // the block runs into its copy phase, then its copy streams in
    plan_block(0);
    plan_block(0);
    allow(2 * block_budget_ns(set_iterations(block_set(0))) + 50_000.0);
    stream_percent = 80;
    ready_percent  = 30;
    step = "first block";
    send_block(0);
    apb_write(REG_TABLE_ADDR, 32'(scratch_word - 1), OKAY, "TABLE_ADDR");
    for (int part = 0; part < 4; part++)
      apb_write(REG_TABLE_DATA0 + 12'(4 * part), pattern_c[32 * part +: 32], OKAY, "TABLE_DATA");
    wait (dec_in_block);
    step = "second block in flight";
    start_block(0);
    wait (feeder_taken >= 40);

    // reset under a table write
    step = "rst_n asserted";
    fork
      begin
        @(apb_access_edge);
        set_core_reset(1'b0);
        expect_true(feeder_busy && feeder_taken > 0 && feeder_taken < BLOCK_WORDS,
                    $sformatf("samples were not flowing at the reset (%0d words taken)", feeder_taken));
        expect_true(dec_in_block, "decoded words were not flowing at the reset");
        cut_decoded_block();
      end
    join_none
    apb_write(REG_TABLE_WRITE, 32'h1, REFUSED, "table write in flight at rst_n");
    expect_true(!rst_n, "the table write ended before rst_n fell");

    // while in reset
    step = "rst_n held";
    apb_check(REG_STATUS, 32'h1 << STATUS_RESET, 32'h1 << STATUS_RESET, "STATUS core in reset");
    check_set_registers("set registers during core reset");
    apb_read(REG_TABLE_ADDR, "TABLE_ADDR");
    table_address = apb_rdata;
    apb_write(REG_TABLE_WRITE, 32'h1, REFUSED, "table write during core reset");
    apb_check(REG_TABLE_ADDR, table_address, 32'hFF, "TABLE_ADDR after a refused table write");
    read_memory(ILV_MACRO, scratch_word, 4, REFUSED, got);
    apb_write(REG_BIST_START, 32'h1, REFUSED, "BIST_START during core reset");
    apb_write(REG_TABLE_ADDR, 32'(scratch_word), OKAY, "TABLE_ADDR");
    for (int part = 0; part < 4; part++)
      apb_write(REG_TABLE_DATA0 + 12'(4 * part), pattern_b[32 * part +: 32], OKAY, "TABLE_DATA");

    // After the release the held block's remaining words and 156 more follow
    // with no header, more than a block, and all must be discarded.
    step = "rst_n released";
    stream_percent = 100;
    discard_done   = 1'b0;
    fork
      begin
        wait (!feeder_busy);
        send_words(1, BLOCK_WORDS - 1);
        discard_done = 1'b1;
      end
    join_none
    set_core_reset_after_pclk(1'b1);
    fork
      check_ready_rises();
    join_none
    apb_write(REG_TABLE_WRITE, 32'h1, EITHER, "table write in the first pclk cycle after rst_n");
    late_error = apb_error;
    $display("reset_core: the table write in the first pclk cycle after rst_n gave pslverr %b after %0d cycles", late_error, apb_cycles);
    repeat (3) @(posedge pclk);
    apb_check(REG_STATUS, 32'h0, 32'h1 << STATUS_RESET, "STATUS after rst_n is released");
    apb_check(REG_TABLE_ADDR, late_error ? 32'(scratch_word) : 32'((scratch_word + 1) % 256), 32'hFF,
              $sformatf("TABLE_ADDR after the first-cycle table write (pslverr %b)", late_error));
    read_memory(ILV_MACRO, scratch_word, 4, OKAY, got);
    expect_equal(got, late_error ? pattern_a : pattern_b, $sformatf("table word after the first-cycle write (pslverr %b)", late_error));
    check_set_registers("set registers after core reset");

    // the block again, from its header
    step = "block after reset";
    wait (discard_done);
    stream_percent = 80;
    header_watch   = 1'b1;
    send_block(0);
    last_word_cycle = feeder_end_cycle;
    wait_decoded(2);
    expect_true(dec_cut_seen, "no decoded block was cut by the reset");
    end_idle();
    run_reset_points(header_cycle - last_word_cycle);
  endtask

  // rst_n in the middle of each phase of a block's first iteration, each
  // followed by a whole block. The phase times come from the cycle budget
  // of the specification, scaled to the measured time to the header.
  task automatic run_reset_points(input longint latency);
    string  phase_name [5];
    longint offset [5];
    longint decoder;
    longint copy;
    longint equalizer;
    int     set;
    int     length;
    int     iterations;
    int     decoded;
    int     words;
    set        = block_set(0);
    length     = int'(set_shadow[set][SET_CODE][11:0]);
    iterations = set_iterations(set);
    decoder    = 2 * (length + 3 + 96 + 30);
    copy       = length + 50;
    equalizer  = (latency - 256 - iterations * decoder - (iterations - 1) * copy) / iterations;
    $display("reset_core: %0d clk cycles from the last sample word to the header, about %0d of them in each equalizer pass",
             latency, equalizer);
    expect_true(equalizer > 2 * decoder && equalizer < 40_000,
                $sformatf("%0d clk cycles from the last sample word to the header leave %0d for an equalizer pass", latency, equalizer));

    phase_name = '{"clear phase", "equalizer pass", "first half-iteration", "second half-iteration", "copy phase"};
    offset     = '{128, 256 + equalizer / 2, 256 + equalizer + decoder / 4, 256 + equalizer + 3 * decoder / 4,
                   256 + equalizer + decoder + copy / 2};
    stream_percent = 100;
    ready_percent  = 80;
    for (int point = 0; point < 5; point++) begin
      step = {"rst_n in the ", phase_name[point]};
      allow(block_budget_ns(iterations) + 30_000.0);
      decoded = dec_plan_position;
      words   = dec_words;
      send_block(0);
      wait (cycle >= feeder_end_cycle + offset[point]);
      set_core_reset(1'b0);
      expect_true(dec_words == words && !dec_in_block, $sformatf("decoded words came before rst_n in the %s", phase_name[point]));
      repeat (16) @(posedge clk);
      cut_decoded_block();
      set_core_reset(1'b1);

      step = {"block after rst_n in the ", phase_name[point]};
      plan_block(0);
      send_block(0);
      wait_decoded(decoded + 1);
    end
    end_idle();
    run_short_pulses(equalizer);
  endtask

  // rst_n pulses of a fraction of a clk cycle to a few cycles at points
  // across the first equalizer pass. Four pclk cycles after each pulse the
  // core must be idle and take the next block.
  task automatic run_short_pulses(input longint equalizer);
    real     width [3];
    int      percent [4];
    int      iterations;
    int      decoded;
    int      words;
    bit      arrived;
    string   what;
    logic [31:0] status;
    width      = '{0.2, 1.0, 3.0};
    percent    = '{15, 40, 65, 90};
    iterations = set_iterations(block_set(0));
    stream_percent = 100;
    ready_percent  = 80;
    foreach (width[w]) begin
      foreach (percent[p]) begin
        what = $sformatf("%0.1f clk cycle rst_n pulse at %0d%% of the equalizer pass", width[w], percent[p]);
        step = {"block before a ", what};
        allow(2 * block_budget_ns(iterations) + 30_000.0);
        decoded = dec_plan_position;
        words   = dec_words;
        send_block(0);
        wait (cycle >= feeder_end_cycle + 256 + equalizer * percent[p] / 100);
        step = what;
        @(negedge clk);
        #(clk_period_ns / 4.0);
        rst_n = 1'b0;
        #(width[w] * clk_period_ns);
        rst_n = 1'b1;
        expect_true(dec_words == words && !dec_in_block, $sformatf("decoded words came before the %s", what));
        cut_decoded_block();

        step = {"block after a ", what};
        repeat (4) @(posedge pclk);
        plan_block(0);
        start_block(0);
        read_status(status);
        expect_true((status & 32'h1E) == 32'h1 << STATUS_IDLE, $sformatf("STATUS %02h after the %s, core not idle", status[7:0], what));
        wait_decoded_within(decoded + 1, block_budget_ns(iterations), arrived);
        if (!arrived) begin
          read_status(status);
          fail($sformatf("block after the %s: %0d decoded words in %0.1f us, STATUS %02h", what, dec_words - words,
                         block_budget_ns(iterations) / 1000.0, status[7:0]));
          wait (!feeder_busy);
          clear_stuck_block();
        end
        end_idle();
      end
    end
  endtask

  task automatic check_ready_rises();
    int edges;
    edges = 0;
    while (edges < 5) begin
      @(posedge clk);
      edges++;
      if (smp_ready)
        break;
    end
    expect_true(smp_ready === 1'b1, "smp_ready did not rise within 4 clk cycles of the rst_n release");
  endtask

  // presetn falls under a register read while a block runs.
  task automatic run_reset_apb();
    int set;
    load_case("qam16", 1'b0);
    start_up();
    allow(configuration_budget_ns() + 20_000.0);
    exercise_set_registers();
    configure();
    set = block_set(0);
    plan_block(0);
    plan_block(0);
    allow(2 * block_budget_ns(set_iterations(set)) + configuration_budget_ns() + 50_000.0);

    // an interrupt pending before the reset
    step = "stream error";
    apb_write(REG_IRQ_ENABLE, 32'h7, OKAY, "IRQ_ENABLE");
    send_words(5, 1);
    wait_irq(1'b1, 20, "stream error");

    step = "first block";
    stream_percent = 90;
    send_block(0);
    wait_status(32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, 20_000.0, "first block running");
    send_block(0);

    step = "presetn asserted";
    fork
      begin
        @(apb_access_edge);
        #2.05;
        presetn = 1'b0;
      end
    join_none
    apb_read(set_address(set, SET_CODE), "read in flight at presetn");
    expect_true(!apb_done, "the read in flight completed under presetn");
    repeat (4) @(posedge pclk);
    step = "presetn released";
    set_apb_reset_after_pclk(1'b1);
    apb_check(set_address(set, SET_CTRL), 32'h0000_000C, set_field_mask(SET_CTRL), "set control in the first pclk cycle after presetn");
    expect_true(apb_cycles <= 5, $sformatf("pready came %0d pclk cycles after the first pclk cycle of presetn release", apb_cycles - 1));

    step = "registers after presetn";
    for (int s = 0; s < 4; s++)
      for (int register = 0; register < SET_REGS; register++)
        apb_check(set_address(s, register), register == SET_CTRL ? 32'h0000_000C : 32'h0, set_field_mask(register),
                  $sformatf("set %0d register %0d after presetn", s, register));
    apb_check(REG_IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after presetn");
    apb_check(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after presetn");
    apb_check(REG_TABLE_ADDR, 32'h0, 32'hFF, "TABLE_ADDR after presetn");
    apb_check(REG_BIST_FAIL, 32'h0, 32'hFFF, "BIST_FAIL after presetn, with no BIST run");
    for (int part = 0; part < 4; part++)
      apb_check(REG_TABLE_DATA0 + 12'(4 * part), 32'h0, 32'hFFFF_FFFF, "TABLE_DATA after presetn");
    expect_true(irq === 1'b0, "irq after presetn");
    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, "STATUS block still running after presetn");

    // the second block waits for its set
    wait_decoded(1);
    step = "second block waits";
    wait_status(32'hC, 32'h1 << STATUS_WAITING, 10_000.0, "second block waiting for its set");
    repeat (300) @(posedge clk);
    expect_true(dec_plan_position == 1 && !dec_in_block, "the second block started with an invalid set");
    allow(block_budget_ns(set_iterations(set)) + configuration_budget_ns());
    apply_configuration(1'b1, 1'b0);
    apb_check(REG_STATUS, 32'h1 << STATUS_WAITING, 32'hC, "STATUS before the set is valid again");
    apply_configuration(1'b0, 1'b1);
    wait_decoded(2);
    end_idle();
  endtask

  // rst_n asserted and released while the core is idle; it has not been reset before.
  task automatic run_reset_idle();
    load_case("qam16", 1'b0);
    step = "apb reset";
    repeat (4) @(posedge pclk);
    set_apb_reset_after_pclk(1'b1);
    apb_checking = 1'b1;
    repeat (8) @(posedge pclk);
    apb_write(set_address(3, 4), 32'h0000_0ABC, OKAY, "set 3 register before the core reset");

    step = "rst_n asserted";
    set_core_reset(1'b0);
    core_checking = 1'b1;
    repeat (4) @(posedge pclk);
    apb_check(REG_STATUS, 32'h1 << STATUS_RESET, 32'h1 << STATUS_RESET, "STATUS core in reset");
    apb_check(set_address(3, 4), 32'h0000_0ABC, 32'hFFFF_FFFF, "set 3 register during the core reset");
    set_core_reset(1'b1);
    repeat (4) @(posedge pclk);
    check_identity();
    apb_write(set_address(3, 4), 32'h0, OKAY, "set 3 register");

    configure();
    plan_block(0);
    allow(block_budget_ns(set_iterations(block_set(0))));
    step = "block";
    stream_percent = 90;
    ready_percent  = 80;
    send_block(0);
    wait_decoded(1);
    end_idle();
  endtask

  // Refused table writes and BIST start during a block, then a block that
  // waits for its table.
  task automatic run_conflicts();
    int set;
    int base;
    int length;
    logic [127:0] got;
    logic [31:0]  status;
    bit           seen;
    real          period_ns;
    load_case("qam16", 1'b0);
    start_up();
    configure();
    set    = block_set(0);
    base   = int'(set_shadow[set][SET_CODE][23:16]);
    length = (int'(set_shadow[set][SET_CODE][11:0]) + 10) / 11;
    plan_block(0);
    plan_block(0);
    allow(2 * block_budget_ns(set_iterations(set)) + configuration_budget_ns() + 60_000.0);

    // a block waiting for its table is dropped by rst_n
    step = "block waiting at rst_n";
    stream_percent = 90;
    ready_percent  = 70;
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL] & ~32'h2, OKAY, "set control unloaded");
    send_block(0);
    wait_status(32'h1 << STATUS_WAITING, 32'h1 << STATUS_WAITING, 5_000.0, "block waiting for its table");
    set_core_reset(1'b0);
    repeat (16) @(posedge clk);
    set_core_reset(1'b1);
    repeat (4) @(posedge pclk);
    wait_status(32'h1E, 32'h1 << STATUS_IDLE, 2_000.0, "idle after rst_n under a waiting block");
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL], OKAY, "set control loaded");
    repeat (300) @(posedge clk);
    apb_check(REG_STATUS, 32'h1 << STATUS_IDLE, 32'h1E, "STATUS after loading the set of a block dropped by rst_n");
    expect_true(dec_words == 0, "a block dropped by rst_n was decoded");

    step = "first block";
    send_block(0);
    wait_status(32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, 20_000.0, "first block running");

    // The whole set changes as its block starts, and the block keeps its copy.
    step = "set rewritten at the block start";
    for (int register = 0; register < SET_REGS; register++)
      apb_write(set_address(set, register), rewritten_set_register(set, register), OKAY, "set register while its block runs");
    for (int register = 0; register < SET_REGS; register++)
      apb_check(set_address(set, register), rewritten_set_register(set, register), set_field_mask(register),
                $sformatf("set %0d register %0d rewritten while its block runs", set, register));

    step = "requests during the block";
    write_table_word(base, {4{32'hDEAD_BEEF}}, REFUSED, "table write at the first word of the running block's region");
    apb_check(REG_TABLE_ADDR, 32'(base), 32'hFF, "TABLE_ADDR after a refused table write");
    write_table_word(base + length - 1, {4{32'hDEAD_BEEF}}, REFUSED, "table write at the last word of the running block's region");
    if (base + length < 256 && !in_table_region(base + length))
      write_table_word(base + length, {4{32'h0F0F_0F0F}}, OKAY, "table write just past the running block's region");
    apb_write(REG_BIST_START, 32'h1, REFUSED, "BIST_START while a block runs");
    read_memory(ILV_MACRO, base, 4, REFUSED, got);
    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BIST_BUSY), "STATUS after refused requests");

    // the set changes under the running block, which keeps its own copy
    apb_write(set_address(set, SET_CODE), 32'h0000_0028, OKAY, "set code while its block runs");
    apb_write(set_address(set, 2), 32'h0000_0001, OKAY, "set rate while its block runs");
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL] & ~32'h2, OKAY, "set control unloaded while its block runs");
    start_block(0);
    wait_decoded(1);

    step = "second block waits";
    wait_status(32'hC, 32'h1 << STATUS_WAITING, 10_000.0, "second block waiting for its table");
    apb_write(REG_BIST_START, 32'h1, REFUSED, "BIST_START while a block waits");
    repeat (300) @(posedge clk);
    expect_true(dec_plan_position == 1 && !dec_in_block, "the second block started with its table unloaded");
    allow(block_budget_ns(set_iterations(set)) + configuration_budget_ns());
    apply_configuration(1'b1, 1'b0);
    apb_check(REG_STATUS, 32'h1 << STATUS_WAITING, 32'hC, "STATUS before the table is marked loaded");
    apply_configuration(1'b0, 1'b1);
    wait_decoded(2);
    end_idle();

    // The core copies the snapshot two to three clk cycles after the APB side
    // takes it. clk runs at 100 ns until the block runs, so that the write
    // after the STATUS read falls between the two.
    step = "set unloaded as the block starts, clk at 100 ns";
    plan_block(0);
    period_ns     = clk_period_ns;
    clk_period_ns = 100.0;
    allow(block_budget_ns(set_iterations(set)) + 50_000.0);
    stream_percent = 100;
    start_block(0);
    seen = 1'b0;
    while (!seen && (feeder_busy || dec_plan_position == 2)) begin
      read_status(status);
      seen = status[STATUS_WAITING] || status[STATUS_RUNNING];
    end
    expect_true(seen, "STATUS never showed the block waiting or running");
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL] & ~32'h2, OKAY, "set control unloaded as its block starts");
    wait_status(32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, 300 * clk_period_ns, "block after its set was unloaded at the start");
    if (failures != 0)
      finish_run();
    clk_period_ns = period_ns;
    allow(block_budget_ns(set_iterations(set)));
    wait_decoded(3);
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL], OKAY, "set control loaded");
    end_idle();
  endtask

  // Every field changed, the valid and loaded bits kept.
  function automatic logic [31:0] rewritten_set_register(input int set, input int register);
    case (register)
      SET_CTRL: return set_shadow[set][register] ^ 32'h0000_00FC;
      SET_CODE: return set_shadow[set][register] ^ 32'h0011_0155;
      default:  return (set_shadow[set][register] ^ 32'h0000_0AAA) & set_field_mask(register);
    endcase
  endfunction

  // A pulse on rst_n shorter than half a pclk period under a table write.
  task automatic run_short_reset();
    logic [127:0] got;
    load_case("qam16", 1'b0);
    start_up();
    configure();
    plan_block(0);
    allow(block_budget_ns(set_iterations(block_set(0))) + 20_000.0);

    step = "short rst_n pulse";
    apb_write(REG_TABLE_ADDR, 32'(scratch_word), OKAY, "TABLE_ADDR");
    for (int part = 0; part < 4; part++)
      apb_write(REG_TABLE_DATA0 + 12'(4 * part), 32'h6000_0000 + 32'(part), OKAY, "TABLE_DATA");
    fork
      begin
        @(apb_access_edge);
        set_core_reset(1'b0);
        #3.0;
        rst_n = 1'b1;
      end
    join_none
    apb_write(REG_TABLE_WRITE, 32'h1, REFUSED, "table write under a short rst_n pulse");
    expect_true(apb_done, "the table write under a short rst_n pulse did not complete");

    step = "after the pulse";
    repeat (3) @(posedge pclk);
    write_table_word(scratch_word, 128'h7000_0003_7000_0002_7000_0001_7000_0000, OKAY, "table write after the pulse");
    for (int part = 0; part < 4; part++)
      apb_check(REG_TABLE_DATA0 + 12'(4 * part), 32'h7000_0000 + 32'(part), 32'hFFFF_FFFF, "TABLE_DATA read back");
    read_memory(ILV_MACRO, scratch_word, 4, OKAY, got);
    expect_equal(got, 128'h7000_0003_7000_0002_7000_0001_7000_0000, "table word after the pulse");
    check_set_registers("set registers after the pulse");

    step = "block";
    stream_percent = 90;
    ready_percent  = 80;
    send_block(0);
    wait_decoded(1);
    end_idle();
  endtask

  // With clk slower than a third of pclk the core's copy of the set comes
  // several pclk cycles after the APB side's snapshot, so a set write can land
  // between the two.
  task automatic run_slow_clock();
    logic [31:0] status;
    logic [31:0] unloaded;
    int          set;
    bit          seen;
    load_case("qam16", 1'b0);
    step = "clock ratio";
    expect_true(clk_period_ns > 3.0 * pclk_period_ns,
                $sformatf("the run needs clk slower than a third of pclk, and clk has %0.3f ns", clk_period_ns));
    if (failures != 0)
      finish_run();
    start_up();
    configure();
    set      = block_set(0);
    unloaded = set_shadow[set][SET_CTRL] & ~32'h2;
    plan_block(0);
    plan_block(0);
    allow(2 * block_budget_ns(set_iterations(set)) + configuration_budget_ns() + 50_000.0);

    // The block has its copy once STATUS shows it waiting or running, so
    // unloading the set then must not stop it.
    step = "set unloaded as the block starts";
    stream_percent = 100;
    ready_percent  = 80;
    start_block(0);
    seen = 1'b0;
    while (!seen && (feeder_busy || dec_plan_position == 0)) begin
      read_status(status);
      seen = status[STATUS_WAITING] || status[STATUS_RUNNING];
    end
    expect_true(seen, "STATUS never showed the block waiting or running");
    apb_write(set_address(set, SET_CTRL), unloaded, OKAY, "set control unloaded as its block starts");
    wait_status(32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, 300 * clk_period_ns, "block after its set was unloaded at the start");
    if (failures != 0)
      finish_run();
    wait_decoded(1);
    apb_check(set_address(set, SET_CTRL), unloaded, set_field_mask(SET_CTRL), "set control after the block");
    end_idle();

    // A write that ends before the last sample word is taken is seen.
    step = "block on the unloaded set";
    send_block(0);
    wait_status(32'hC, 32'h1 << STATUS_WAITING, 300 * clk_period_ns, "block waiting for its unloaded set");
    repeat (300) @(posedge clk);
    expect_true(dec_plan_position == 1 && !dec_in_block, "the block started on an unloaded set");
    apb_write(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL], OKAY, "set control loaded");
    wait_decoded(2);
    end_idle();
    $display("slow_clock: clk at %0.3f ns, core-side accesses took up to %0d pclk cycles (limit %0d)", clk_period_ns,
             core_side_most, CORE_SIDE_CYCLES + slow_clock_extra_cycles(CORE_SIDE_CLK));
  endtask

  // Memory BIST from idle, then a block on reloaded tables.
  realtime bist_start_time = 0.0;
  realtime ready_seen_time = 0.0;
  bit      bist_watching   = 1'b0;

  always @(posedge clk) begin
    if (bist_watching && smp_ready && ready_seen_time == 0.0)
      ready_seen_time = $realtime;
  end

  task automatic run_bist();
    logic [31:0]  status;
    logic [127:0] got;
    realtime      busy_time;
    load_case("qam16", 1'b0);
    start_up();
    configure();
    plan_block(0);
    allow(100_000.0);

    // The core's fail bits take no reset; BIST_FAIL must not show them
    // before a BIST has ended.
    step = "BIST start";
    apb_check(REG_BIST_FAIL, 32'h0, 32'hFFF, "BIST_FAIL before the first BIST");
    apb_write(REG_BIST_START, 32'h1, OKAY, "BIST_START while idle");
    bist_start_time = $realtime;
    repeat (4) @(posedge clk);
    bist_watching   = 1'b1;
    write_table_word(scratch_word, '0, REFUSED, "table write while BIST runs");
    read_memory(ILV_MACRO, scratch_word, 4, REFUSED, got);
    apb_check(REG_STATUS, 32'h1 << STATUS_BIST_BUSY, 32'h1D, "STATUS while BIST runs");

    step = "BIST running";
    busy_time = $realtime;
    forever begin
      read_status(status);
      if (status[STATUS_BIST_DONE] || $realtime - bist_start_time > 80_000.0)
        break;
      busy_time = $realtime;
    end
    bist_watching = 1'b0;
    expect_true(status[STATUS_BIST_DONE] && !status[STATUS_BIST_BUSY] && !status[STATUS_BIST_FAIL],
                $sformatf("STATUS %02h at the end of BIST", status[7:0]));
    expect_true(busy_time - bist_start_time > 1_000.0, "BIST was seen busy for less than 1 us");
    expect_true(ready_seen_time == 0.0 || ready_seen_time > busy_time - 100.0,
                $sformatf("smp_ready was 1 at %0.3f ns while BIST ran", ready_seen_time));
    apb_check(REG_BIST_FAIL, 32'h0, 32'hFFF, "BIST_FAIL");
    apb_check(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS BIST done");
    for (int set = 0; set < 4; set++)
      apb_check(set_address(set, SET_CTRL), set_shadow[set][SET_CTRL] & ~32'h2, set_field_mask(SET_CTRL),
                $sformatf("set %0d control after BIST", set));

    // reload, then a block whose first words wait in a buffer during a BIST start
    step = "reload";
    configure();
    allow(block_budget_ns(set_iterations(block_set(0))) + 20_000.0);
    step = "partial block";
    send_words(0, 10);
    apb_write(REG_BIST_START, 32'h1, REFUSED, "BIST_START while a sample buffer holds words");
    apb_check(REG_STATUS, 32'h0, 32'h1 << STATUS_BIST_BUSY, "STATUS after a refused BIST_START");
    step = "block";
    ready_percent = 80;
    send_words(10, BLOCK_WORDS - 10);
    wait_decoded(1);
    end_idle();
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        stream_random = 32'h1234_5678 ^ 32'(seed);
        ready_random  = 32'h0BAD_F00D ^ 32'(seed * 7);
      end
    end
    case (test_name)
      "workload":    run_workload();
      "qam16":       run_blocks("qam16");
      "qam32":       run_blocks("qam32");
      "saturate":    run_blocks("saturate");
      "mixed":       run_blocks("mixed");
      "fullk":       run_fullk("fullk");
      "fullk_iter":  run_fullk("fullk_iter");
      "reset_core":  run_reset_core();
      "reset_apb":   run_reset_apb();
      "reset_idle":  run_reset_idle();
      "conflicts":   run_conflicts();
      "short_reset": run_short_reset();
      "bist":        run_bist();
      "slow_clock":  run_slow_clock();
      default:       fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
