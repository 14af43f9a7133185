// ----------------------------------------------------------------------------
// tb_eq_rmw.sv
// Unit testbench of the demapper's field writes
// ----------------------------------------------------------------------------

module tb_eq_rmw;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // ==========================================================================
  // Read-modify-write unit
  // ==========================================================================
  logic         qam32;
  logic [11:0]  k_len;
  logic [13:0]  rm_step;
  logic         clear;
  logic         push_valid;
  logic         push_half;
  logic [1:0]   push_burst;
  logic         push_first;
  logic [34:0]  push_apriori;
  logic [3:0]   count;
  logic         idle;
  logic [34:0]  demap_apriori;
  logic         demap_valid;
  logic [24:0]  demap_value;
  logic         sys_ce;
  logic         sys_we;
  logic [7:0]   sys_addr;
  logic [63:0]  sys_wdata;
  logic [63:0]  sys_rdata;
  logic         par1_ce;
  logic         par1_we;
  logic [7:0]   par1_addr;
  logic [63:0]  par1_wdata;
  logic [63:0]  par1_rdata;
  logic         par2_ce;
  logic         par2_we;
  logic [7:0]   par2_addr;
  logic [63:0]  par2_wdata;
  logic [63:0]  par2_rdata;
  logic         tail_we;
  logic [3:0]   tail_index;
  logic [4:0]   tail_value;

  teq_eq_rmw u_rmw (.*);

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Read data follows the access by one edge. Edges without a read leave
  // random data, so a read taken in the wrong cycle shows.
  logic [63:0] sys_mem [256];
  logic [63:0] par1_mem [256];
  logic [63:0] par2_mem [256];
  int          writes [3] = '{0, 0, 0};
  int          tail_writes = 0;

  always_ff @(posedge clk) begin
    if (sys_ce && sys_we) begin
      sys_mem[sys_addr] <= sys_wdata;
      writes[0] <= writes[0] + 1;
    end
    sys_rdata <= (sys_ce && !sys_we) ? sys_mem[sys_addr] : {$urandom, $urandom};
  end

  always_ff @(posedge clk) begin
    if (par1_ce && par1_we) begin
      par1_mem[par1_addr] <= par1_wdata;
      writes[1] <= writes[1] + 1;
    end
    par1_rdata <= (par1_ce && !par1_we) ? par1_mem[par1_addr] : {$urandom, $urandom};
  end

  always_ff @(posedge clk) begin
    if (par2_ce && par2_we) begin
      par2_mem[par2_addr] <= par2_wdata;
      writes[2] <= writes[2] + 1;
    end
    par2_rdata <= (par2_ce && !par2_we) ? par2_mem[par2_addr] : {$urandom, $urandom};
  end

  // every tail write is listed
  int out;

  always_ff @(posedge clk) begin
    if (tail_we) begin
      $fdisplay(out, "TAIL %0d %02x", tail_index, tail_value);
      tail_writes <= tail_writes + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Entry word: half, burst, first symbol of its half, then the channel
  // values of bits 0 to 4, five bits each.
  logic [28:0] entries [1024];
  string       case_dir;
  int          entry_count;
  int          seed;
  int          pushed;
  int          filled;
  int          cycles;

  task automatic dump(string name, logic [63:0] image [256]);
    for (int w = 0; w < 256; w++) begin
      $fdisplay(out, "%s %0d %016x", name, w, image[w]);
    end
  endtask

  initial begin
    int value;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    if (!$value$plusargs("k=%d", value)) $fatal(1, "no +k");
    k_len = 12'(value);
    if (!$value$plusargs("step=%d", value)) $fatal(1, "no +step");
    rm_step = 14'(value);
    if (!$value$plusargs("qam32=%d", value)) $fatal(1, "no +qam32");
    qam32 = value != 0;
    if (!$value$plusargs("entries=%d", entry_count)) $fatal(1, "no +entries");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({case_dir, "/entries.hex"}, entries);
    $readmemh({case_dir, "/sys.hex"}, sys_mem);
    $readmemh({case_dir, "/par1.hex"}, par1_mem);
    $readmemh({case_dir, "/par2.hex"}, par2_mem);
    out = $fopen({case_dir, "/rtl.txt"}, "w");

    clear        = 1'b0;
    push_valid   = 1'b0;
    push_half    = 1'b0;
    push_burst   = 2'd0;
    push_first   = 1'b0;
    push_apriori = '0;
    demap_valid  = 1'b0;
    demap_value  = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    // The equalizer's first data step follows a whole forward pass, well
    // after K rm_step is formed. +early pushes at once instead.
    if (!$test$plusargs("early")) begin
      repeat (16) @(negedge clk);
    end

    // Pushes keep at most seven steps queued, as the equalizer does.
    // Channel values follow in push order after random delays.
    pushed = 0;
    filled = 0;
    cycles = 0;
    while ((filled < entry_count || !idle) && cycles < 200000) begin
      push_valid  = 1'b0;
      demap_valid = 1'b0;
      if (pushed < entry_count && count < 4'd7 && $urandom_range(3) != 0) begin
        push_valid   = 1'b1;
        push_half    = entries[pushed][28];
        push_burst   = entries[pushed][27:26];
        push_first   = entries[pushed][25];
        push_apriori = {$urandom, $urandom};
      end
      if (filled < pushed && $urandom_range(2) == 0) begin
        demap_valid = 1'b1;
        demap_value = entries[filled][24:0];
        filled      = filled + 1;
      end
      if (push_valid) begin
        pushed = pushed + 1;
      end
      cycles = cycles + 1;
      @(negedge clk);
    end
    push_valid  = 1'b0;
    demap_valid = 1'b0;
    repeat (8) @(negedge clk);

    if (cycles >= 200000) begin
      $fdisplay(out, "TIMEOUT %0d %0d", pushed, filled);
    end
    $fdisplay(out, "CYCLES %0d", cycles);
    $fdisplay(out, "WRITES %0d %0d %0d %0d", writes[0], writes[1], writes[2], tail_writes);
    dump("SYS", sys_mem);
    dump("PAR1", par1_mem);
    dump("PAR2", par2_mem);
    $fdisplay(out, "END");
    $fclose(out);
    $finish;
  end

endmodule
