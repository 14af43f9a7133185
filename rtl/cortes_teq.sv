// ----------------------------------------------------------------------------
// cortes_teq.sv
// Turbo equalizer top level
// ----------------------------------------------------------------------------

module cortes_teq #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [39:0] smp_data,
  output logic        smp_ready,

  output logic        dec_valid,
  output logic        dec_first,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        dec_ready,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 32'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_core_n;
  logic rst_apb_n;
  logic core_on_apb_n;
  logic rst;
  logic prst;
  logic core_in_reset;

  teq_reset_sync u_rst_core_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (rst_core_n)
  );

  teq_reset_sync u_rst_apb_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (rst_apb_n)
  );

  teq_reset_sync u_rst_core_apb_sync (
    .clk         (pclk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_on_apb_n)
  );

  assign rst           = ~rst_core_n;
  assign prst          = ~rst_apb_n;
  assign core_in_reset = ~core_on_apb_n;

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  logic [1:0]   smp_ce;
  logic [1:0]   smp_we;
  logic [7:0]   smp_addr [2];
  logic [63:0]  smp_wdata [2];
  logic [63:0]  smp0_rdata;
  logic [63:0]  smp1_rdata;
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
  logic [1:0]   ext_ren;
  logic [6:0]   ext_raddr [2];
  logic [1:0]   ext_wen;
  logic [6:0]   ext_waddr [2];
  logic [63:0]  ext_wdata [2];
  logic [63:0]  ext_wmask [2];
  logic [63:0]  ext0_rdata;
  logic [63:0]  ext1_rdata;
  logic         apr_ce;
  logic         apr_we;
  logic [7:0]   apr_addr;
  logic [127:0] apr_wdata;
  logic [127:0] apr_rdata;
  logic         ilv_ce;
  logic         ilv_we;
  logic [7:0]   ilv_addr;
  logic [127:0] ilv_wdata;
  logic [127:0] ilv_rdata;
  logic         fwd_ce;
  logic         fwd_we;
  logic [7:0]   fwd_addr;
  logic [127:0] fwd_wdata;
  logic [127:0] fwd_rdata;
  logic [1:0]   win_ren;
  logic [4:0]   win_raddr [2];
  logic [1:0]   win_wen;
  logic [4:0]   win_waddr [2];
  logic [45:0]  win_wdata [2];
  logic [45:0]  win0_rdata;
  logic [45:0]  win1_rdata;

  // ==========================================================================
  // Memories
  // ==========================================================================

  teq_ram_256x64 u_smp_ram0 (
    .clk (clk), .test_mode (test_mode),
    .ce (smp_ce[0]), .we (smp_we[0]), .addr (smp_addr[0]), .wdata (smp_wdata[0]), .rdata (smp0_rdata)
  );

  teq_ram_256x64 u_smp_ram1 (
    .clk (clk), .test_mode (test_mode),
    .ce (smp_ce[1]), .we (smp_we[1]), .addr (smp_addr[1]), .wdata (smp_wdata[1]), .rdata (smp1_rdata)
  );

  teq_ram_256x64 u_sys_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (sys_ce), .we (sys_we), .addr (sys_addr), .wdata (sys_wdata), .rdata (sys_rdata)
  );

  teq_ram_256x64 u_par1_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (par1_ce), .we (par1_we), .addr (par1_addr), .wdata (par1_wdata), .rdata (par1_rdata)
  );

  teq_ram_256x64 u_par2_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (par2_ce), .we (par2_we), .addr (par2_addr), .wdata (par2_wdata), .rdata (par2_rdata)
  );

  teq_rf_128x64 u_ext_ram0 (
    .clk (clk), .test_mode (test_mode),
    .ren (ext_ren[0]), .raddr (ext_raddr[0]), .rdata (ext0_rdata),
    .wen (ext_wen[0]), .waddr (ext_waddr[0]), .wdata (ext_wdata[0]), .wmask (ext_wmask[0])
  );

  teq_rf_128x64 u_ext_ram1 (
    .clk (clk), .test_mode (test_mode),
    .ren (ext_ren[1]), .raddr (ext_raddr[1]), .rdata (ext1_rdata),
    .wen (ext_wen[1]), .waddr (ext_waddr[1]), .wdata (ext_wdata[1]), .wmask (ext_wmask[1])
  );

  teq_ram_256x128 u_apr_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (apr_ce), .we (apr_we), .addr (apr_addr), .wdata (apr_wdata), .rdata (apr_rdata)
  );

  teq_ram_256x128 u_ilv_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (ilv_ce), .we (ilv_we), .addr (ilv_addr), .wdata (ilv_wdata), .rdata (ilv_rdata)
  );

  teq_ram_256x128 u_fwd_ram (
    .clk (clk), .test_mode (test_mode),
    .ce (fwd_ce), .we (fwd_we), .addr (fwd_addr), .wdata (fwd_wdata), .rdata (fwd_rdata)
  );

  // window memories are written whole
  teq_rf_32x46 u_win_ram0 (
    .clk (clk), .test_mode (test_mode),
    .ren (win_ren[0]), .raddr (win_raddr[0]), .rdata (win0_rdata),
    .wen (win_wen[0]), .waddr (win_waddr[0]), .wdata (win_wdata[0]), .wmask ({46{1'b1}})
  );

  teq_rf_32x46 u_win_ram1 (
    .clk (clk), .test_mode (test_mode),
    .ren (win_ren[1]), .raddr (win_raddr[1]), .rdata (win1_rdata),
    .wen (win_wen[1]), .waddr (win_waddr[1]), .wdata (win_wdata[1]), .wmask ({46{1'b1}})
  );

  // ==========================================================================
  // Sample input
  // ==========================================================================

  logic [1:0]  buffer_full;
  logic [1:0]  header_qam32;
  logic [3:0]  header_set;
  logic [15:0] header_tag;
  logic [1:0]  buffer_release;
  logic        sample_hold;
  logic        sample_quiet;
  logic        sample_empty;
  logic        stream_error_toggle;
  logic        stream_error_ack;
  logic [1:0]  sin_ce;
  logic [7:0]  sin_addr;
  logic [63:0] sin_wdata;

  teq_sample_in u_sample_in (
    .clk                 (clk),
    .rst                 (rst),
    .smp_valid           (smp_valid),
    .smp_first           (smp_first),
    .smp_data            (smp_data),
    .smp_ready           (smp_ready),
    .ram_ce              (sin_ce),
    .ram_addr            (sin_addr),
    .ram_wdata           (sin_wdata),
    .buffer_full         (buffer_full),
    .header_qam32        (header_qam32),
    .header_set          (header_set),
    .header_tag          (header_tag),
    .buffer_release      (buffer_release),
    .hold                (sample_hold),
    .quiet               (sample_quiet),
    .empty               (sample_empty),
    .stream_error_toggle (stream_error_toggle),
    .stream_error_ack    (stream_error_ack)
  );

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  logic         eq_start;
  logic         eq_done;
  logic         eq_qam32;
  logic [3:0]   eq_dshift;
  logic [11:0]  eq_k_len;
  logic [13:0]  eq_rm_step;
  logic         eq_smp_ce;
  logic [7:0]   eq_smp_addr;
  logic [63:0]  eq_smp_rdata;
  logic         eq_apr_ce;
  logic [7:0]   eq_apr_addr;
  logic         eq_fwd_ce;
  logic         eq_fwd_we;
  logic [7:0]   eq_fwd_addr;
  logic [127:0] eq_fwd_wdata;
  logic         eq_sys_ce;
  logic         eq_sys_we;
  logic [7:0]   eq_sys_addr;
  logic [63:0]  eq_sys_wdata;
  logic         eq_par1_ce;
  logic         eq_par1_we;
  logic [7:0]   eq_par1_addr;
  logic [63:0]  eq_par1_wdata;
  logic         eq_par2_ce;
  logic         eq_par2_we;
  logic [7:0]   eq_par2_addr;
  logic [63:0]  eq_par2_wdata;
  logic         tail_we;
  logic [3:0]   tail_index;
  logic [4:0]   tail_value;

  teq_equalizer #(
    .LANES (LANES)
  ) u_equalizer (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .start       (eq_start),
    .done        (eq_done),
    .qam32       (eq_qam32),
    .dshift      (eq_dshift),
    .k_len       (eq_k_len),
    .rm_step     (eq_rm_step),
    .smp_ce      (eq_smp_ce),
    .smp_addr    (eq_smp_addr),
    .smp_rdata   (eq_smp_rdata),
    .apr_ce      (eq_apr_ce),
    .apr_addr    (eq_apr_addr),
    .apr_rdata   (apr_rdata),
    .fwd_ce      (eq_fwd_ce),
    .fwd_we      (eq_fwd_we),
    .fwd_addr    (eq_fwd_addr),
    .fwd_wdata   (eq_fwd_wdata),
    .fwd_rdata   (fwd_rdata),
    .sys_ce      (eq_sys_ce),
    .sys_we      (eq_sys_we),
    .sys_addr    (eq_sys_addr),
    .sys_wdata   (eq_sys_wdata),
    .sys_rdata   (sys_rdata),
    .par1_ce     (eq_par1_ce),
    .par1_we     (eq_par1_we),
    .par1_addr   (eq_par1_addr),
    .par1_wdata  (eq_par1_wdata),
    .par1_rdata  (par1_rdata),
    .par2_ce     (eq_par2_ce),
    .par2_we     (eq_par2_we),
    .par2_addr   (eq_par2_addr),
    .par2_wdata  (eq_par2_wdata),
    .par2_rdata  (par2_rdata),
    .tail_we     (tail_we),
    .tail_index  (tail_index),
    .tail_value  (tail_value)
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic        dec_start;
  logic        dec_second;
  logic        dec_done;
  logic [11:0] dec_k_len;
  logic [7:0]  dec_table_base;
  logic        dec_sys_ce;
  logic [7:0]  dec_sys_addr;
  logic        dec_par1_ce;
  logic [7:0]  dec_par1_addr;
  logic        dec_par2_ce;
  logic [7:0]  dec_par2_addr;
  logic        dec_ilv_ce;
  logic [7:0]  dec_ilv_addr;
  logic [1:0]  dec_ext_ren;
  logic [6:0]  dec_ext_raddr0;
  logic [6:0]  dec_ext_raddr1;
  logic [1:0]  dec_ext_wen;
  logic [6:0]  dec_ext_waddr0;
  logic [6:0]  dec_ext_waddr1;
  logic [63:0] dec_ext_wdata0;
  logic [63:0] dec_ext_wdata1;
  logic [63:0] dec_ext_wmask0;
  logic [63:0] dec_ext_wmask1;
  logic        dec_win0_ren;
  logic [4:0]  dec_win0_raddr;
  logic        dec_win0_wen;
  logic [4:0]  dec_win0_waddr;
  logic [45:0] dec_win0_wdata;
  logic        dec_win1_ren;
  logic [4:0]  dec_win1_raddr;
  logic        dec_win1_wen;
  logic [4:0]  dec_win1_waddr;
  logic [45:0] dec_win1_wdata;
  logic [59:0] tail_lc;
  logic [83:0] tail_ex;
  logic        par_ex_valid;
  logic [6:0]  par_ex_value;

  teq_decoder u_decoder (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (dec_start),
    .second       (dec_second),
    .done         (dec_done),
    .k_len        (dec_k_len),
    .table_base   (dec_table_base),
    .sys_ce       (dec_sys_ce),
    .sys_addr     (dec_sys_addr),
    .sys_rdata    (sys_rdata),
    .par1_ce      (dec_par1_ce),
    .par1_addr    (dec_par1_addr),
    .par1_rdata   (par1_rdata),
    .par2_ce      (dec_par2_ce),
    .par2_addr    (dec_par2_addr),
    .par2_rdata   (par2_rdata),
    .ilv_ce       (dec_ilv_ce),
    .ilv_addr     (dec_ilv_addr),
    .ilv_rdata    (ilv_rdata),
    .ext_ren      (dec_ext_ren),
    .ext_raddr0   (dec_ext_raddr0),
    .ext_raddr1   (dec_ext_raddr1),
    .ext_rdata0   (ext0_rdata),
    .ext_rdata1   (ext1_rdata),
    .ext_wen      (dec_ext_wen),
    .ext_waddr0   (dec_ext_waddr0),
    .ext_waddr1   (dec_ext_waddr1),
    .ext_wdata0   (dec_ext_wdata0),
    .ext_wdata1   (dec_ext_wdata1),
    .ext_wmask0   (dec_ext_wmask0),
    .ext_wmask1   (dec_ext_wmask1),
    .win0_ren     (dec_win0_ren),
    .win0_raddr   (dec_win0_raddr),
    .win0_rdata   (win0_rdata),
    .win0_wen     (dec_win0_wen),
    .win0_waddr   (dec_win0_waddr),
    .win0_wdata   (dec_win0_wdata),
    .win1_ren     (dec_win1_ren),
    .win1_raddr   (dec_win1_raddr),
    .win1_rdata   (win1_rdata),
    .win1_wen     (dec_win1_wen),
    .win1_waddr   (dec_win1_waddr),
    .win1_wdata   (dec_win1_wdata),
    .tail_lc      (tail_lc),
    .tail_ex      (tail_ex),
    .par_ex_valid (par_ex_valid),
    .par_ex_value (par_ex_value)
  );

  // ==========================================================================
  // Decoded-bit output
  // ==========================================================================

  logic        push;
  logic        push_first;
  logic        push_last;
  logic [31:0] push_data;
  logic        push_space;
  logic        last_taken;

  teq_dec_out u_dec_out (
    .clk        (clk),
    .rst        (rst),
    .push       (push),
    .push_first (push_first),
    .push_last  (push_last),
    .push_data  (push_data),
    .space      (push_space),
    .dec_valid  (dec_valid),
    .dec_first  (dec_first),
    .dec_last   (dec_last),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .last_taken (last_taken)
  );

  // ==========================================================================
  // BIST
  // ==========================================================================

  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [11:0] bist_fail;
  logic [11:0] bist_enable;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_pattern;

  teq_bist u_bist (
    .clk         (clk),
    .rst         (rst),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .mem_enable  (bist_enable),
    .mem_write   (bist_write),
    .mem_addr    (bist_addr),
    .mem_pattern (bist_pattern),
    .smp0_rdata  (smp0_rdata),
    .smp1_rdata  (smp1_rdata),
    .sys_rdata   (sys_rdata),
    .par1_rdata  (par1_rdata),
    .par2_rdata  (par2_rdata),
    .ext0_rdata  (ext0_rdata),
    .ext1_rdata  (ext1_rdata),
    .apr_rdata   (apr_rdata),
    .ilv_rdata   (ilv_rdata),
    .fwd_rdata   (fwd_rdata),
    .win0_rdata  (win0_rdata),
    .win1_rdata  (win1_rdata)
  );

  // ==========================================================================
  // APB
  // ==========================================================================

  logic         access_req;
  logic [1:0]   access_kind;
  logic [7:0]   access_word;
  logic [3:0]   access_macro;
  logic [127:0] access_wdata;
  logic         access_ack;
  logic         access_err;
  logic [127:0] access_rdata;
  logic         config_req;
  logic [1:0]   config_set;
  logic         config_ack;
  logic [77:0]  config_data;
  logic         status_idle;
  logic         status_running;
  logic         status_waiting;
  logic         status_bist_fail;
  logic         block_done_toggle;

  teq_apb #(
    .LANES (LANES)
  ) u_apb (
    .pclk                (pclk),
    .prst                (prst),
    .core_in_reset       (core_in_reset),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .irq                 (irq),
    .access_req          (access_req),
    .access_kind         (access_kind),
    .access_word         (access_word),
    .access_macro        (access_macro),
    .access_wdata        (access_wdata),
    .access_ack          (access_ack),
    .access_err          (access_err),
    .access_rdata        (access_rdata),
    .config_req          (config_req),
    .config_set          (config_set),
    .config_ack          (config_ack),
    .config_data         (config_data),
    .core_idle           (status_idle),
    .block_running       (status_running),
    .block_waiting       (status_waiting),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail_any       (status_bist_fail),
    .bist_fail           (bist_fail),
    .block_done_toggle   (block_done_toggle),
    .stream_error_toggle (stream_error_toggle),
    .stream_error_ack    (stream_error_ack)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  teq_ctrl u_ctrl (
    .clk               (clk),
    .rst               (rst),
    .buffer_full       (buffer_full),
    .header_qam32      (header_qam32),
    .header_set        (header_set),
    .header_tag        (header_tag),
    .buffer_release    (buffer_release),
    .sample_hold       (sample_hold),
    .sample_quiet      (sample_quiet),
    .sample_empty      (sample_empty),
    .sin_ce            (sin_ce),
    .sin_addr          (sin_addr),
    .sin_wdata         (sin_wdata),
    .access_req        (access_req),
    .access_kind       (access_kind),
    .access_word       (access_word),
    .access_macro      (access_macro),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_err        (access_err),
    .access_rdata      (access_rdata),
    .config_req        (config_req),
    .config_set        (config_set),
    .config_ack        (config_ack),
    .config_data       (config_data),
    .status_idle       (status_idle),
    .status_running    (status_running),
    .status_waiting    (status_waiting),
    .status_bist_fail  (status_bist_fail),
    .block_done_toggle (block_done_toggle),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_pattern      (bist_pattern),
    .eq_start          (eq_start),
    .eq_done           (eq_done),
    .eq_qam32          (eq_qam32),
    .eq_dshift         (eq_dshift),
    .eq_k_len          (eq_k_len),
    .eq_rm_step        (eq_rm_step),
    .eq_smp_ce         (eq_smp_ce),
    .eq_smp_addr       (eq_smp_addr),
    .eq_smp_rdata      (eq_smp_rdata),
    .eq_apr_ce         (eq_apr_ce),
    .eq_apr_addr       (eq_apr_addr),
    .eq_fwd_ce         (eq_fwd_ce),
    .eq_fwd_we         (eq_fwd_we),
    .eq_fwd_addr       (eq_fwd_addr),
    .eq_fwd_wdata      (eq_fwd_wdata),
    .eq_sys_ce         (eq_sys_ce),
    .eq_sys_we         (eq_sys_we),
    .eq_sys_addr       (eq_sys_addr),
    .eq_sys_wdata      (eq_sys_wdata),
    .eq_par1_ce        (eq_par1_ce),
    .eq_par1_we        (eq_par1_we),
    .eq_par1_addr      (eq_par1_addr),
    .eq_par1_wdata     (eq_par1_wdata),
    .eq_par2_ce        (eq_par2_ce),
    .eq_par2_we        (eq_par2_we),
    .eq_par2_addr      (eq_par2_addr),
    .eq_par2_wdata     (eq_par2_wdata),
    .tail_we           (tail_we),
    .tail_index        (tail_index),
    .tail_value        (tail_value),
    .dec_start         (dec_start),
    .dec_second        (dec_second),
    .dec_done          (dec_done),
    .dec_k_len         (dec_k_len),
    .dec_table_base    (dec_table_base),
    .dec_sys_ce        (dec_sys_ce),
    .dec_sys_addr      (dec_sys_addr),
    .dec_par1_ce       (dec_par1_ce),
    .dec_par1_addr     (dec_par1_addr),
    .dec_par2_ce       (dec_par2_ce),
    .dec_par2_addr     (dec_par2_addr),
    .dec_ilv_ce        (dec_ilv_ce),
    .dec_ilv_addr      (dec_ilv_addr),
    .dec_ext_ren       (dec_ext_ren),
    .dec_ext_raddr0    (dec_ext_raddr0),
    .dec_ext_raddr1    (dec_ext_raddr1),
    .dec_ext_wen       (dec_ext_wen),
    .dec_ext_waddr0    (dec_ext_waddr0),
    .dec_ext_waddr1    (dec_ext_waddr1),
    .dec_ext_wdata0    (dec_ext_wdata0),
    .dec_ext_wdata1    (dec_ext_wdata1),
    .dec_ext_wmask0    (dec_ext_wmask0),
    .dec_ext_wmask1    (dec_ext_wmask1),
    .dec_win0_ren      (dec_win0_ren),
    .dec_win0_raddr    (dec_win0_raddr),
    .dec_win0_wen      (dec_win0_wen),
    .dec_win0_waddr    (dec_win0_waddr),
    .dec_win0_wdata    (dec_win0_wdata),
    .dec_win1_ren      (dec_win1_ren),
    .dec_win1_raddr    (dec_win1_raddr),
    .dec_win1_wen      (dec_win1_wen),
    .dec_win1_waddr    (dec_win1_waddr),
    .dec_win1_wdata    (dec_win1_wdata),
    .tail_lc           (tail_lc),
    .tail_ex           (tail_ex),
    .par_ex_valid      (par_ex_valid),
    .par_ex_value      (par_ex_value),
    .push              (push),
    .push_first        (push_first),
    .push_last         (push_last),
    .push_data         (push_data),
    .push_space        (push_space),
    .last_taken        (last_taken),
    .smp_ce            (smp_ce),
    .smp_we            (smp_we),
    .smp_addr          (smp_addr),
    .smp_wdata         (smp_wdata),
    .smp0_rdata        (smp0_rdata),
    .smp1_rdata        (smp1_rdata),
    .sys_ce            (sys_ce),
    .sys_we            (sys_we),
    .sys_addr          (sys_addr),
    .sys_wdata         (sys_wdata),
    .sys_rdata         (sys_rdata),
    .par1_ce           (par1_ce),
    .par1_we           (par1_we),
    .par1_addr         (par1_addr),
    .par1_wdata        (par1_wdata),
    .par1_rdata        (par1_rdata),
    .par2_ce           (par2_ce),
    .par2_we           (par2_we),
    .par2_addr         (par2_addr),
    .par2_wdata        (par2_wdata),
    .par2_rdata        (par2_rdata),
    .ext_ren           (ext_ren),
    .ext_raddr         (ext_raddr),
    .ext_wen           (ext_wen),
    .ext_waddr         (ext_waddr),
    .ext_wdata         (ext_wdata),
    .ext_wmask         (ext_wmask),
    .ext0_rdata        (ext0_rdata),
    .ext1_rdata        (ext1_rdata),
    .apr_ce            (apr_ce),
    .apr_we            (apr_we),
    .apr_addr          (apr_addr),
    .apr_wdata         (apr_wdata),
    .apr_rdata         (apr_rdata),
    .ilv_ce            (ilv_ce),
    .ilv_we            (ilv_we),
    .ilv_addr          (ilv_addr),
    .ilv_wdata         (ilv_wdata),
    .ilv_rdata         (ilv_rdata),
    .fwd_ce            (fwd_ce),
    .fwd_we            (fwd_we),
    .fwd_addr          (fwd_addr),
    .fwd_wdata         (fwd_wdata),
    .fwd_rdata         (fwd_rdata),
    .win_ren           (win_ren),
    .win_raddr         (win_raddr),
    .win_wen           (win_wen),
    .win_waddr         (win_waddr),
    .win_wdata         (win_wdata),
    .win0_rdata        (win0_rdata),
    .win1_rdata        (win1_rdata)
  );

endmodule
