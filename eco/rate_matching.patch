diff -ruN a/rtl/teq_ctrl.sv b/rtl/teq_ctrl.sv
--- a/rtl/teq_ctrl.sv
+++ b/rtl/teq_ctrl.sv
@@ -267,6 +267,7 @@
   logic [11:0]  writer_j_start;
   logic [11:0]  writer_j_end;
   logic [12:0]  writer_position;
+  logic         writer_systematic;
   logic         copy_start;
   logic         copy_busy;
   logic         header_push;
@@ -453,29 +454,33 @@
     end
   end
 
-  // pass ranges
+  // Pass ranges. The parity and tail positions count from z(0).
   always_ff @(posedge clk) begin
     case (state)
       BLOCK_EQ: begin
-        writer_j_start  <= cfg_jp1;
-        writer_j_end    <= cfg_jp2;
-        writer_position <= {1'b0, cfg_k};
+        writer_j_start    <= cfg_jp1;
+        writer_j_end      <= cfg_jp2;
+        writer_position   <= 13'd0;
+        writer_systematic <= 1'b0;
       end
       BLOCK_HI_FLUSH: begin
         if (!second) begin
-          writer_j_start  <= cfg_jp2;
-          writer_j_end    <= cfg_jtail;
-          writer_position <= {cfg_k, 1'b0};
+          writer_j_start    <= cfg_jp2;
+          writer_j_end      <= cfg_jtail;
+          writer_position   <= {1'b0, cfg_k};
+          writer_systematic <= 1'b0;
         end else begin
-          writer_j_start  <= 12'd0;
-          writer_j_end    <= cfg_jp1;
-          writer_position <= 13'd0;
+          writer_j_start    <= 12'd0;
+          writer_j_end      <= cfg_jp1;
+          writer_position   <= 13'd0;
+          writer_systematic <= 1'b1;
         end
       end
       BLOCK_COPY_FLUSH: begin
-        writer_j_start  <= cfg_jtail;
-        writer_j_end    <= bits_per_block;
-        writer_position <= {cfg_k, 1'b0} + {1'b0, cfg_k};
+        writer_j_start    <= cfg_jtail;
+        writer_j_end      <= bits_per_block;
+        writer_position   <= {cfg_k, 1'b0};
+        writer_systematic <= 1'b0;
       end
       default: ;
     endcase
@@ -566,7 +571,9 @@
     .j_start        (writer_j_start),
     .j_end          (writer_j_end),
     .position_start (writer_position),
+    .k_len          (cfg_k),
     .rm_step        (cfg_rate),
+    .systematic     (writer_systematic),
     .ready          (writer_ready),
     .value_valid    (writer_valid),
     .value          (writer_value),
diff -ruN a/rtl/teq_ctrl_apriori.sv b/rtl/teq_ctrl_apriori.sv
--- a/rtl/teq_ctrl_apriori.sv
+++ b/rtl/teq_ctrl_apriori.sv
@@ -11,7 +11,9 @@
   input  logic [11:0]  j_start,
   input  logic [11:0]  j_end,
   input  logic [12:0]  position_start,
+  input  logic [11:0]  k_len,
   input  logic [13:0]  rm_step,
+  input  logic         systematic,
   output logic         ready,
   input  logic         value_valid,
   input  logic [6:0]   value,
@@ -37,7 +39,7 @@
 
   writer_state_t state;
   logic [3:0]   bit_index;
-  logic [25:0]  product;
+  logic [20:0]  product;
   logic [11:0]  j;
   logic [11:0]  j_last;
   logic [12:0]  position;
@@ -75,8 +77,12 @@
   // Walk
   // ==========================================================================
 
-  // product holds j * rm_step, so m(j) is product[25:12]. It starts from a
-  // shift-and-add multiply of j_start and then steps by rm_step.
+  // product holds (j - K) rm_step, so the parity or tail position of j is
+  // product[20:8], counted from z(0). It starts from a shift-and-add
+  // multiply of j_start - K and then steps by rm_step. In the systematic
+  // pass it holds j 256 and steps by 256 instead, so that m = j.
+  logic [13:0]  step;
+  logic [11:0]  index;
   logic         hit;
   logic         word_complete;
   logic [15:0]  field_mask;
@@ -88,7 +94,9 @@
   logic [15:0]  merge_mask;
   logic [111:0] merge_fields;
 
-  assign hit           = ready && in_valid && product[25:12] == {1'b0, position} && j <= j_last;
+  assign step          = systematic ? 14'd256 : rm_step;
+  assign index         = j - (systematic ? 12'd0 : k_len);
+  assign hit           = ready && in_valid && product[20:8] == position && j <= j_last;
   assign word_complete = j[3:0] == 4'd15 || j == j_last;
 
   // A word is written from the field registers in the cycle after it is
@@ -155,7 +163,7 @@
     case (state)
       WRITER_IDLE: begin
         bit_index     <= 4'd11;
-        product       <= 26'd0;
+        product       <= 21'd0;
         j             <= j_start;
         j_last        <= j_end - 12'd1;
         position      <= position_start;
@@ -166,7 +174,7 @@
       end
       WRITER_MULTIPLY: begin
         bit_index <= bit_index - 4'd1;
-        product   <= {product[24:0], 1'b0} + (j[bit_index] ? {12'd0, rm_step} : 26'd0);
+        product   <= {product[19:0], 1'b0} + (index[bit_index] ? {7'd0, step} : 21'd0);
       end
       WRITER_RUN: begin
         if (in_valid) begin
@@ -174,7 +182,7 @@
         end
         if (hit) begin
           j       <= j + 12'd1;
-          product <= product + {12'd0, rm_step};
+          product <= product + {7'd0, step};
         end
         if (hit) begin
           word_fields <= merge_fields;
diff -ruN a/rtl/teq_eq_rmw.sv b/rtl/teq_eq_rmw.sv
--- a/rtl/teq_eq_rmw.sv
+++ b/rtl/teq_eq_rmw.sv
@@ -145,10 +145,12 @@
   logic        m1_valid;
   logic [4:0]  m1_value;
   logic [18:0] m1_low;
-  logic [18:0] m1_high;
+  logic [13:0] m1_high;
+  logic [3:0]  k_bit;
+  logic [20:0] k_product;
   logic        m2_valid;
   logic [4:0]  m2_value;
-  logic [13:0] m2_position;
+  logic [12:0] m2_position;
   logic        m3_valid;
   logic [4:0]  m3_value;
   logic [1:0]  m3_target;
@@ -161,29 +163,44 @@
     m1_high  <= emit_j * rm_step[13:7];
   end
 
+  // K rm_step of the block, a shift-and-add multiply after each clear.
+  // The first value reaches the second stage a whole forward pass later.
   always_ff @(posedge clk) begin
-    logic [25:0] product;
-    product     = 26'(m1_low) + (26'(m1_high) << 7);
+    if (rst || clear) begin
+      k_bit     <= 4'd11;
+      k_product <= 21'd0;
+    end else if (k_bit != 4'd15) begin
+      k_bit     <= k_bit - 4'd1;
+      k_product <= {k_product[19:0], 1'b0} + (k_len[k_bit] ? {7'd0, rm_step} : 21'd0);
+    end
+  end
+
+  // Parity or tail position p = ((j - K) rm_step) >> 8. The product is
+  // taken modulo 2^21, which holds (j - K) rm_step for every j at or
+  // above K.
+  always_ff @(posedge clk) begin
+    logic [20:0] product;
+    product     = 21'(m1_low) + (21'(m1_high) << 7) - k_product;
     m2_valid    <= m1_valid && !rst;
     m2_value    <= m1_value;
-    m2_position <= product[25:12];
+    m2_position <= product[20:8];
   end
 
+  // Emits are two cycles apart, so bit_j still holds the j of the value
+  // in this stage.
   always_ff @(posedge clk) begin
-    logic [13:0] first_parity;
-    logic [13:0] second_parity;
-    logic [13:0] tail;
-    first_parity  = 14'(k_len);
-    second_parity = 14'(k_len) << 1;
-    tail          = first_parity + second_parity;
+    logic [12:0] second_parity;
+    logic [12:0] tail;
+    second_parity = 13'(k_len);
+    tail          = 13'(k_len) << 1;
     m3_valid <= m2_valid && !rst;
     m3_value <= m2_value;
-    if (m2_position < first_parity) begin
+    if (bit_j < k_len) begin
       m3_target <= 2'd0;
-      m3_offset <= 11'(m2_position);
+      m3_offset <= 11'(bit_j);
     end else if (m2_position < second_parity) begin
       m3_target <= 2'd1;
-      m3_offset <= 11'(m2_position - first_parity);
+      m3_offset <= 11'(m2_position);
     end else if (m2_position < tail) begin
       m3_target <= 2'd2;
       m3_offset <= 11'(m2_position - second_parity);
@@ -297,4 +314,11 @@
 
   assign idle = count == 4'd0 && !m1_valid && !m2_valid && !m3_valid && !read_valid && !access_valid && !data_valid && !write_valid;
 
+`ifndef SYNTHESIS
+  // ====================================================================
+  // Checks
+  // ====================================================================
+  product_ready : assert property (@(posedge clk) disable iff (rst) m1_valid |-> k_bit == 4'd15);
+`endif
+
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,8 +11,9 @@
 ===========
 
 ``cortes_teq_tb`` drives the block at its ports only and checks it
-against the case files in ``tests/cases/`` and the outcomes given in the
-interface document. clk runs at the period given by ``+period_ns``
+against the case files in the folder given by ``+cases=DIR``
+(``tests/cases`` by default) and the outcomes given in the interface
+document. clk runs at the period given by ``+period_ns``
 (1.176 ns by default) and pclk at 10 ns. Samples are offered on clk
 falling edges and APB accesses are driven on pclk falling edges, so no
 input moves at an edge where the design samples it. Every decoded word
@@ -82,6 +83,7 @@
                            then presetn asserted under a read while a block runs,
                            ``pready`` and ``irq`` quiet, a read in the first pclk cycle
                            after the release, every register at its reset value, the
+                           block still running and the core not idle, the
                            running block finished, the next block held until its set
                            is loaded and valid again
 reset_idle     qam16       the first rst_n of the run, asserted while the core is idle,
@@ -90,7 +92,8 @@
                            starts when the set is then loaded), every field of the set
                            rewritten as its block starts and read back, table writes
                            into the running block's region, BIST_START and
-                           MEM_ADDR during a block refused, set registers rewritten
+                           MEM_ADDR during a block refused, STATUS showing the block
+                           running and the core not idle, set registers rewritten
                            under the running block, a block waiting for its table
                            accepting the table load and starting once it is marked
                            loaded (R5), then a block whose set is unloaded as soon as
@@ -116,7 +119,9 @@
 have. slow_clock runs with ``+period_ns=100``, and it and fullk_iter are
 listed as extra benches in ``signoff/cortes_teq.toml``, so the coverage
 and mutants checks run them, but the bench check does not, and they do
-not count at a release.
+not count at a release. ``design_rm11.json`` and
+``signoff/cortes_teq_rm11.toml`` list the same runs on the cases of
+``tests/cases/rm11``, with the following cases of section 3.
 
 The conflicts and slow_clock runs check when a block takes its copy of
 the set. Once STATUS shows the block waiting or running, the copy is
@@ -154,7 +159,39 @@
 ``FIGURE steady_to_ns``, the times of the two last decoded words, which
 bound the window of peak activity for power.
 
-3 Surviving mutants
+3 Following cases
+=================
+
+``+listed=A,B`` and ``+error_free=A,B`` name cases that follow a run's
+own in the same run, once the core is idle again. Each is configured,
+and its blocks are sent with random sample gaps and back-pressure and
+decoded and compared word for word. These cases are written for the
+systematic-first rate matching, so the bench first holds each set's
+RATE, JP1, JP2 and JTAIL fields to the specification's formulas (the
+step saturated at 16,383).
+
+The following cases of ``design_rm11.json`` are listed below.
+
+============  ==========  ============================================================
+run           case        what is checked
+============  ==========  ============================================================
+fullk         k1800,      16QAM at ``K`` = 1,800 and 1,855, whose steps saturate
+              k1855       (design review E1), each followed by every listed word of
+                          the decoder, extrinsic and a-priori memories as in the fullk
+                          run
+qam32         k2048       a 32QAM block at ``K`` = 2,048 at the specification's SNR,
+                          whose wrong decoded bits are printed as
+                          ``FIGURE k2048_bit_errors`` and must be 0
+============  ==========  ============================================================
+
+The extrinsic banks are not cleared at a block start, so a listed
+memory check leaves out their values at and above the block's ``K``.
+The expected words of a case are the model's hard decisions, and the
+case's description gives the model's own bit errors after each
+iteration. The figure is the model's count when every decoded bit
+equals the model's, and their sum otherwise, which bounds it.
+
+4 Surviving mutants
 ===================
 
 With the default draw the benches catch 29 of 30 mutants over all
@@ -170,6 +207,16 @@
 Without the two extra benches, as at a release, the benches catch 28 of
 30 and 14 of 20.
 
+On the cases of ``tests/cases/rm11`` with the rate matching change
+(``signoff/cortes_teq_rm11.toml``) the default draw is the same, and
+the benches catch 29 of 30 and 15 of 20, or 29 of 30 and 14 of 20
+without the extra benches. Mutant 13 is caught there by the workload
+run. Of the ten mutants drawn in ``teq_eq_rmw``, ``teq_ctrl_apriori`` and
+``teq_ctrl``, eight are caught and 105 and 109 survive, as in release
+1.0. Their reasons still hold, since ``m(j)`` still rises with ``j`` and
+the entry queue is unchanged. The draws of ``--seed 2`` and ``--seed 3``
+add mutants in these modules, listed in section 4.1.
+
 The survivors are listed below by their number in the check's
 ``mutants.csv``, with the reason that each one is left.
 
@@ -202,8 +249,8 @@
                                                                       that edge, and the reset synchronizer holds the
                                                                       a-priori writer in reset for at least one more edge.
 105    ``teq_eq_rmw.sv`` 298      ``!read_valid`` dropped from        ``idle`` is read only at the end of an equalizer pass.
-                                  ``idle``                            The last queue entry there, position 3 of burst 3,
-                                                                      emits its bits two cycles apart at rising j (159, 371,
+       (315 with the rate         ``idle``                            The last queue entry there, position 3 of burst 3,
+       matching change)                                               emits its bits two cycles apart at rising j (159, 371,
                                                                       583, 795 and, for 32QAM, 1,007), and the map from j to
                                                                       a mother position is monotonic. If its last bit is
                                                                       read from memory, the bit before it was read too and
@@ -216,3 +263,30 @@
                                                                       these entries fall in slots 0, 2, 4 and 6, and slot 7
                                                                       never holds one.
 =====  =========================  ==================================  ======================================================
+
+4.1 Other draws in the changed modules
+--------------------------------------
+
+The mutants of the draws ``--seed 2`` and ``--seed 3`` in the three
+modules are listed below.
+
+====  ====  ====================  ====================================================  ==========================
+seed  no.   module                change                                                outcome
+====  ====  ====================  ====================================================  ==========================
+2     12    ``teq_ctrl``          ``header_push`` at 0 in ``copy_start``                proved equivalent
+2     17    ``teq_ctrl_apriori``  a bit of ``j`` at 1 in ``j <= j_last``                caught (workload)
+2     19    ``teq_eq_rmw``        a bit of ``write_word`` inverted in ``par2_addr``     caught (short_reset)
+2     94    ``teq_eq_rmw``        ``read_valid`` at 0 in ``access_valid``               caught (short_reset)
+2     105   ``teq_eq_rmw``        ``write_target == 0`` at 0 in ``sys_we``              caught (short_reset)
+2     106   ``teq_ctrl_apriori``  ``ready`` inverted in ``in_valid``                    caught (short_reset)
+3     3     ``teq_ctrl_apriori``  ``ready`` inverted                                    caught (short_reset)
+3     5     ``teq_ctrl``          ``state == BLOCK_IDLE`` at 1 in ``status_idle``       caught (conflicts)
+3     14    ``teq_eq_rmw``        ``emit`` inverted                                     caught (short_reset)
+3     92    ``teq_ctrl``          the match of ``!second`` at 1 in ``writer_position``  caught (workload)
+3     101   ``teq_ctrl_apriori``  ``capture_first`` inverted                            caught (fullk, case k1800)
+3     102   ``teq_ctrl_apriori``  bit 10 of ``j`` inverted                              caught (short_reset)
+====  ====  ====================  ====================================================  ==========================
+
+Mutant 5 survived until the conflicts and reset_apb runs required
+STATUS bit 1 at 0 in their reads during a running block, because no
+check read that bit while a block ran.
diff -ruN a/tb/cortes_teq_tb.sv b/tb/cortes_teq_tb.sv
--- a/tb/cortes_teq_tb.sv
+++ b/tb/cortes_teq_tb.sv
@@ -245,6 +245,9 @@
   bit          set_written [4];
   int          scratch_word = 255;
 
+  // +cases=DIR, read before the run starts
+  string case_folder = "tests/cases";
+
   function automatic bit file_exists(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -273,8 +276,10 @@
     int    words;
     int    set;
     int    index;
-    base = {"tests/cases/", name};
-    step = {"loading case ", name};
+    int    earlier;
+    base    = {case_folder, "/", name};
+    step    = {"loading case ", name};
+    earlier = failures;
 
     foreach (apb_list[i]) apb_list[i] = '0;
     foreach (smp_list[i]) smp_list[i] = '0;
@@ -366,7 +371,7 @@
       if (index + words > dec_count || !dec_list[index + words - 1][32])
         fail($sformatf("case %s: decoded block %0d does not end after %0d words", name, b, words));
     end
-    if (failures != 0)
+    if (failures != earlier)
       finish_run();
 
     scratch_word = -1;
@@ -808,6 +813,8 @@
   longint  dec_last_cycle  [MAX_PLAN];
   realtime dec_last_time   [MAX_PLAN];
   logic    irq_at_last     [MAX_PLAN];
+  int      dec_length        = 0;
+  int      dec_wrong_bits    = 0;
 
   function automatic void plan_block(input int block);
     dec_plan[dec_plan_count] = block;
@@ -886,6 +893,16 @@
       take_decoded_word();
   end
 
+  // wrong bits of a data word, counted below the block's K
+  function automatic int wrong_data_bits(input logic [31:0] got, input logic [31:0] expected, input int offset);
+    int count;
+    count = 0;
+    for (int b = 0; b < 32; b++)
+      if (32 * (offset - 1) + b < dec_length && got[b] !== expected[b])
+        count++;
+    return count;
+  endfunction
+
   function automatic void take_decoded_word();
     logic [33:0] got;
     logic [33:0] expected;
@@ -904,6 +921,10 @@
     if (dec_first && dec_in_block)
       fail($sformatf("dec_first inside decoded block %0d at word %0d with no core reset", dec_plan_position, dec_offset));
     dec_expect_first = 1'b0;
+    if (dec_offset == 0)
+      dec_length = int'(expected[23:12]);
+    else
+      dec_wrong_bits += wrong_data_bits(got[31:0], expected[31:0], dec_offset);
     if (got !== expected)
       fail($sformatf("decoded block %0d (case block %0d) word %0d: got first %b last %b data %08h, expected first %b last %b data %08h",
                      dec_plan_position, block, dec_offset, got[33], got[32], got[31:0], expected[33], expected[32], expected[31:0]));
@@ -1216,13 +1237,6 @@
 
   // A full-K block, then every listed memory word through MEM_ADDR.
   task automatic run_fullk(input string name);
-    logic [127:0] got;
-    logic [127:0] expected;
-    int           macro;
-    int           word;
-    int           parts;
-    int           wrong [16];
-    int           listed [16];
     load_case(name, 1'b1);
     start_up();
     configure();
@@ -1232,7 +1246,25 @@
     send_words(0, BLOCK_WORDS);
     wait_decoded(1);
     end_idle();
+    check_memory(name);
+  endtask
 
+  // Every listed memory word after the case's last block. The extrinsic
+  // banks are not cleared at a block start, so their values at and above
+  // that block's K are left out.
+  task automatic check_memory(input string name);
+    logic [127:0] got;
+    logic [127:0] expected;
+    int           macro;
+    int           word;
+    int           parts;
+    int           length;
+    int           value;
+    int           wrong [16];
+    int           listed [16];
+    int           left_out;
+    length   = int'(set_shadow[block_set(smp_blocks - 1)][SET_CODE][11:0]);
+    left_out = 0;
     step = "memory contents";
     allow(mem_count * 600.0 + 10_000.0);
     foreach (wrong[m]) begin
@@ -1247,8 +1279,16 @@
       parts = (expected[127:64] != 0 || i == 0 || mem_list[i - 1][139:136] != mem_list[i][139:136]) ? 4 : 2;
       read_memory(macro, word, parts, OKAY, got);
       // A block never writes bits 63:56 of an extrinsic word.
-      if (macro == 5 || macro == 6)
+      if (macro == 5 || macro == 6) begin
         got[63:56] = expected[63:56];
+        for (int field = 0; field < 8; field++) begin
+          value = 1024 * (macro - 5) + 8 * word + field;
+          if (value >= length) begin
+            got[7 * field +: 7] = expected[7 * field +: 7];
+            left_out++;
+          end
+        end
+      end
       checks++;
       listed[macro]++;
       if (got !== expected) begin
@@ -1259,6 +1299,8 @@
     foreach (listed[m])
       if (listed[m] > 0)
         $display("%s: macro %0d, %0d of %0d listed words differ", name, m, wrong[m], listed[m]);
+    if (left_out > 0)
+      $display("%s: %0d extrinsic values at and above K = %0d left out", name, left_out, length);
   endtask
 
   // rst_n falls while samples and decoded words both flow and a table write
@@ -1539,7 +1581,8 @@
     for (int part = 0; part < 4; part++)
       apb_check(REG_TABLE_DATA0 + 12'(4 * part), 32'h0, 32'hFFFF_FFFF, "TABLE_DATA after presetn");
     expect_true(irq === 1'b0, "irq after presetn");
-    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, 32'h1 << STATUS_RUNNING, "STATUS block still running after presetn");
+    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_IDLE),
+              "STATUS block still running after presetn");
 
     // the second block waits for its set
     wait_decoded(1);
@@ -1644,7 +1687,8 @@
       write_table_word(base + length, {4{32'h0F0F_0F0F}}, OKAY, "table write just past the running block's region");
     apb_write(REG_BIST_START, 32'h1, REFUSED, "BIST_START while a block runs");
     read_memory(ILV_MACRO, base, 4, REFUSED, got);
-    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_BIST_BUSY), "STATUS after refused requests");
+    apb_check(REG_STATUS, 32'h1 << STATUS_RUNNING, (32'h1 << STATUS_RUNNING) | (32'h1 << STATUS_IDLE) | (32'h1 << STATUS_BIST_BUSY),
+              "STATUS after refused requests");
 
     // the set changes under the running block, which keeps its own copy
     apb_write(set_address(set, SET_CODE), 32'h0000_0028, OKAY, "set code while its block runs");
@@ -1862,12 +1906,208 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Following cases
+  // ----------------------------------------------------------------------
+
+  // +listed=A,B and +error_free=A,B name cases that follow the run's own,
+  // in the same run and from idle. Each is written for the systematic-first
+  // rate matching.
+  function automatic void split_names(input string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        if (i > start)
+          names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // A following case's blocks name its own sets, so the decoded plan starts again.
+  task automatic next_case(input string name, input bit with_memory);
+    dec_plan_count    = 0;
+    dec_plan_position = 0;
+    dec_offset        = 0;
+    dec_in_block      = 1'b0;
+    dec_wrong_bits    = 0;
+    load_case(name, with_memory);
+    check_rate_fields(name);
+  endtask
+
+  // step = min(floor(2^8 (2K + 12) / (N - K)), 2^14 - 1), and j_p1, j_p2
+  // and j_tail the least j with m(j) at or above K, 2K and 3K, or N. For
+  // K >= N every bit is systematic and the step is 2^14 - 1.
+  function automatic int block_bits(input int bits);
+    return 464 * bits;
+  endfunction
+
+  function automatic longint exact_step(input int length, input int bits);
+    return (longint'(256) * (2 * length + 12)) / (block_bits(bits) - length);
+  endfunction
+
+  function automatic int rate_step(input int length, input int bits);
+    if (length >= block_bits(bits) || exact_step(length, bits) > 16383)
+      return 16383;
+    return int'(exact_step(length, bits));
+  endfunction
+
+  function automatic int first_reaching(input int length, input int bits, input int position);
+    longint offset;
+    if (position == 0 || length >= block_bits(bits))
+      return length < block_bits(bits) ? length : block_bits(bits);
+    offset = (longint'(256) * position + rate_step(length, bits) - 1) / rate_step(length, bits);
+    return length + offset > block_bits(bits) ? block_bits(bits) : length + int'(offset);
+  endfunction
+
+  task automatic check_rate_fields(input string name);
+    int set;
+    int bits;
+    int length;
+    step = {"rate fields of case ", name};
+    for (int b = 0; b < smp_blocks; b++) begin
+      set    = block_set(b);
+      bits   = smp_list[smp_block_start[b]][0] ? 5 : 4;
+      length = int'(set_shadow[set][SET_CODE][11:0]);
+      expect_equal(set_shadow[set][2], rate_step(length, bits), $sformatf("case %s: set %0d step", name, set));
+      expect_equal(set_shadow[set][3], first_reaching(length, bits, 0), $sformatf("case %s: set %0d j_p1", name, set));
+      expect_equal(set_shadow[set][4], first_reaching(length, bits, length), $sformatf("case %s: set %0d j_p2", name, set));
+      expect_equal(set_shadow[set][5], first_reaching(length, bits, 2 * length), $sformatf("case %s: set %0d j_tail", name, set));
+      if (length < block_bits(bits))
+        $display("case %s: %0dQAM, K = %0d, step %0d, unsaturated %0d", name, 1 << bits, length, set_shadow[set][2],
+                 exact_step(length, bits));
+      else
+        $display("case %s: %0dQAM, K = %0d, every bit systematic", name, 1 << bits, length);
+    end
+  endtask
+
+  // A following case's blocks with random gaps and back-pressure.
+  task automatic decode_case(input string name);
+    realtime budget;
+    configure();
+    stream_percent = 80;
+    ready_percent  = 70;
+    budget = 0.0;
+    for (int b = 0; b < smp_blocks; b++) begin
+      plan_block(b);
+      budget += block_budget_ns(set_iterations(block_set(b))) + 20_000.0;
+    end
+    allow(budget);
+    step = {"streaming case ", name};
+    send_words(0, smp_count);
+    wait_decoded(smp_blocks);
+    end_idle();
+  endtask
+
+  // Every listed memory word after the case's block, as in the fullk run.
+  task automatic run_listed_case(input string name);
+    next_case(name, 1'b1);
+    decode_case(name);
+    check_memory(name);
+  endtask
+
+  function automatic bit has_text(input string line, input string text);
+    for (int i = 0; i + text.len() <= line.len(); i++)
+      if (line.substr(i, i + text.len() - 1) == text)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The case's description gives the model's bit errors after each
+  // iteration of each block; the last figure of a block is its count.
+  task automatic read_model_errors(input string name, input int block, output int errors);
+    string path;
+    string line;
+    int    handle;
+    int    seen;
+    int    last;
+    int    start;
+    errors = -1;
+    path   = {case_folder, "/", name, ".txt"};
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail({"case description missing: ", path});
+      return;
+    end
+    seen = 0;
+    while (!$feof(handle) && errors < 0) begin
+      line = "";
+      void'($fgets(line, handle));
+      if (line.len() > 10 && line.substr(0, 9) == "block tag " && has_text(line, "bit errors after each iteration")) begin
+        if (seen == block) begin
+          last = line.len() - 1;
+          while (last >= 0 && (line.getc(last) < "0" || line.getc(last) > "9"))
+            last--;
+          start = last;
+          while (start > 0 && line.getc(start - 1) >= "0" && line.getc(start - 1) <= "9")
+            start--;
+          if (last >= 0 && line.substr(start - 1, start - 1) == " ")
+            errors = line.substr(start, last).atoi();
+        end
+        seen++;
+      end
+    end
+    $fclose(handle);
+    if (errors < 0)
+      fail($sformatf("%s gives no bit error count for block %0d", path, block));
+  endtask
+
+  // The expected words are the model's hard decisions, so the wrong bits of
+  // the block are the model's own errors when the block equals the model's
+  // words, and at most the sum of the two when it does not.
+  // A count missing from the description leaves the figure out, so that a
+  // goal on it fails too.
+  task automatic run_error_free_case(input string name);
+    int model_errors;
+    int total;
+    int errors;
+    bit counted;
+    next_case(name, 1'b0);
+    decode_case(name);
+    step    = {"bit errors of case ", name};
+    total   = 0;
+    counted = 1'b1;
+    for (int b = 0; b < smp_blocks; b++) begin
+      read_model_errors(name, b, model_errors);
+      if (model_errors < 0)
+        counted = 1'b0;
+      else
+        total += model_errors;
+    end
+    if (!counted)
+      return;
+    errors = total + dec_wrong_bits;
+    $display("%s: %0d decoded bits differ from the model's, which has %0d wrong", name, dec_wrong_bits, total);
+    $display("FIGURE %s_bit_errors %0d", name, errors);
+    expect_true(errors == 0, $sformatf("case %s: %0d wrong decoded bits", name, errors));
+  endtask
+
+  task automatic run_following();
+    string text;
+    string names [$];
+    if ($value$plusargs("listed=%s", text)) begin
+      names.delete();
+      split_names(text, names);
+      foreach (names[i])
+        run_listed_case(names[i]);
+    end
+    if ($value$plusargs("error_free=%s", text)) begin
+      names.delete();
+      split_names(text, names);
+      foreach (names[i])
+        run_error_free_case(names[i]);
+    end
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     begin
       int seed;
       if ($value$plusargs("seed=%d", seed)) begin
@@ -1892,6 +2132,7 @@
       "slow_clock":  run_slow_clock();
       default:       fail({"unknown test ", test_name});
     endcase
+    run_following();
     finish_run();
   end
 
