// ----------------------------------------------------------------------------
// tb_ctrl_apriori.sv
// Unit testbench of the a-priori writer's passes
// ----------------------------------------------------------------------------

module tb_ctrl_apriori;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // A-priori writer
  // ==========================================================================
  logic         arm;
  logic [11:0]  j_start;
  logic [11:0]  j_end;
  logic [12:0]  position_start;
  logic [11:0]  k_len;
  logic [13:0]  rm_step;
  logic         systematic;
  logic         ready;
  logic         value_valid;
  logic [6:0]   value;
  logic         finish;
  logic         idle;
  logic         apr_ce;
  logic         apr_we;
  logic [7:0]   apr_addr;
  logic [127:0] apr_wdata;
  logic [127:0] apr_rdata;

  teq_ctrl_apriori u_apriori (.*);

  // ==========================================================================
  // Memory
  // ==========================================================================
  // Read data follows the access by one edge. Edges without a read leave
  // random data, so a read taken in the wrong cycle shows.
  logic [127:0] apr_mem [256];
  int           writes = 0;

  always_ff @(posedge clk) begin
    if (apr_ce && apr_we) begin
      apr_mem[apr_addr] <= apr_wdata;
      writes <= writes + 1;
    end
    apr_rdata <= (apr_ce && !apr_we) ? apr_mem[apr_addr] : {$urandom, $urandom, $urandom, $urandom};
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Pass word: systematic, position_start, j_end, j_start, value count.
  // Values are one 7-bit word a line, all passes in order.
  logic [63:0] passes [16];
  logic [6:0]  values [16384];
  string       case_dir;
  int          pass_count;
  int          seed;
  int          next_value;
  int          out;

  task automatic run_pass(input logic [63:0] pass);
    int count;
    int sent;
    int waited;
    count          = int'(pass[11:0]);
    j_start        = pass[23:12];
    j_end          = pass[35:24];
    position_start = pass[48:36];
    systematic     = pass[49];
    arm            = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    waited = 0;
    while (!ready && waited < 100) begin
      waited = waited + 1;
      @(negedge clk);
    end
    if (!ready) begin
      $fdisplay(out, "NOT_READY");
    end

    // values with random gaps, then finish one to three cycles after the last
    sent = 0;
    while (sent < count) begin
      value_valid = $urandom_range(3) != 0;
      value       = values[next_value];
      if (value_valid) begin
        sent       = sent + 1;
        next_value = next_value + 1;
      end
      @(negedge clk);
    end
    value_valid = 1'b0;
    repeat ($urandom_range(2)) @(negedge clk);
    finish = 1'b1;
    @(negedge clk);
    finish = 1'b0;
    waited = 0;
    while (!idle && waited < 100) begin
      waited = waited + 1;
      @(negedge clk);
    end
    if (!idle) begin
      $fdisplay(out, "NOT_IDLE");
    end
  endtask

  initial begin
    int number;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    if (!$value$plusargs("k=%d", number)) $fatal(1, "no +k");
    k_len = 12'(number);
    if (!$value$plusargs("step=%d", number)) $fatal(1, "no +step");
    rm_step = 14'(number);
    if (!$value$plusargs("passes=%d", pass_count)) $fatal(1, "no +passes");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({case_dir, "/passes.hex"}, passes);
    $readmemh({case_dir, "/values.hex"}, values);
    $readmemh({case_dir, "/apr.hex"}, apr_mem);
    out = $fopen({case_dir, "/rtl.txt"}, "w");

    arm            = 1'b0;
    j_start        = '0;
    j_end          = '0;
    position_start = '0;
    systematic     = 1'b0;
    value_valid    = 1'b0;
    value          = '0;
    finish         = 1'b0;
    next_value     = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // memory after each pass
    for (int p = 0; p < pass_count; p++) begin
      run_pass(passes[p]);
      repeat ($urandom_range(4)) @(negedge clk);
      $fdisplay(out, "PASS %0d %0d", p, writes);
      for (int w = 0; w < 256; w++) begin
        $fdisplay(out, "APR %0d %0d %032x", p, w, apr_mem[w]);
      end
    end
    $fdisplay(out, "END");
    $fclose(out);
    $finish;
  end

endmodule
