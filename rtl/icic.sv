// Skrymir-ICIC top level

module icic #(
  parameter int LANES = 6
) (
  input  logic        ck_core,
  input  logic        ck_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  input  logic [1:0]  smp_symbol,
  input  logic        smp_last,
  output logic        smp_ready,

  input  logic        pth_valid,
  input  logic [44:0] pth_data,
  input  logic [1:0]  pth_symbol,
  input  logic        pth_last,
  output logic        pth_ready,

  output logic        car_valid,
  output logic [47:0] car_data,
  output logic        car_last,
  input  logic        car_ready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic port_clear;
  logic core_rst;

  // register crossing
  logic        req_toggle;
  logic [45:0] req_set;
  logic        fab_down;
  logic        core_down_seen;
  logic        event_ack;
  logic        req_ack;
  logic        core_down;
  logic        fab_down_seen;
  logic        pend_flag;
  logic        event_toggle;
  logic [8:0]  event_word;

  // configuration and events
  logic        pend_valid;
  logic [1:0]  pend_constellation;
  logic [1:0]  pend_iterations;
  logic [12:0] pend_first;
  logic [12:0] pend_last;
  logic [13:0] pend_period;
  logic        pend_take;
  logic        flush;
  logic        ev_overrun;
  logic        ev_framing;
  logic        ev_overflow;
  logic        sym_done;

  // symbols and lists
  logic        symbol_begin;
  logic        symbol_drop;
  logic [1:0]  symbol_tag;
  logic        list_pending;
  logic        complete_valid;
  logic [1:0]  complete_slot;
  logic [1:0]  complete_tag;
  logic        complete_take;
  logic        release_valid;
  logic [1:0]  release_slot;
  logic        fit_ready;
  logic        fit_load;
  logic        fit_release;

  // unit control
  logic        fitter_start;
  logic        fitter_done;
  logic        impulse_start;
  logic        impulse_done;
  logic        fft_start;
  logic        fft_done;
  logic        weight_start;
  logic        weight_done;
  logic        copy_start;
  logic        copy_done;
  logic        equalizer_start;
  logic        equalizer_done;
  logic        regen_start;
  logic        regen_done;
  logic [1:0]  fft_mode;
  logic        equalizer_final;
  logic        coef_select;
  logic [1:0]  slot;
  logic [8:0]  path_count;
  logic [13:0] period;
  logic [1:0]  constellation;
  logic [12:0] first;
  logic [12:0] last;

  // path read port
  logic        pr_en;
  logic [7:0]  pr_addr;
  logic [44:0] pr_prev;
  logic [44:0] pr_cur;
  logic [44:0] pr_next;
  logic [8:0]  len_prev;
  logic [8:0]  len_cur;
  logic [8:0]  len_next;

  // sample store read port
  logic             copy_sr_en;
  logic [1:0]       copy_sr_slot;
  logic [10:0]      copy_sr_quad;
  logic             regen_sr_en;
  logic [1:0]       regen_sr_slot;
  logic [10:0]      regen_sr_quad;
  logic             sr_en;
  logic [1:0]       sr_slot;
  logic [10:0]      sr_quad;
  logic [3:0][23:0] sr_data;

  // equalizer output
  logic        eo_valid;
  logic [47:0] eo_data;
  logic        eo_last;
  logic        eo_ready;

  // work buffer A
  logic [7:0]        impulse_wa_ce;
  logic [7:0]        impulse_wa_we;
  logic [7:0][7:0]   impulse_wa_addr;
  logic [7:0][127:0] impulse_wa_wdata;
  logic [7:0]        copy_wa_ce;
  logic [7:0]        copy_wa_we;
  logic [7:0][7:0]   copy_wa_addr;
  logic [7:0][127:0] copy_wa_wdata;
  logic [7:0]        fft_wa_ce;
  logic [7:0]        fft_wa_we;
  logic [7:0][7:0]   fft_wa_addr;
  logic [7:0][127:0] fft_wa_wdata;
  logic [7:0]        equalizer_wa_ce;
  logic [7:0]        equalizer_wa_we;
  logic [7:0][7:0]   equalizer_wa_addr;
  logic [7:0][127:0] equalizer_wa_wdata;
  logic [7:0]        regen_wa_ce;
  logic [7:0]        regen_wa_we;
  logic [7:0][7:0]   regen_wa_addr;
  logic [7:0][127:0] regen_wa_wdata;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;
  logic [7:0][127:0] wa_rdata;

  // work buffer B
  logic [7:0]        fft_wb_ce;
  logic [7:0]        fft_wb_we;
  logic [7:0][7:0]   fft_wb_addr;
  logic [7:0][127:0] fft_wb_wdata;
  logic [7:0]        weight_wb_ce;
  logic [7:0]        weight_wb_we;
  logic [7:0][7:0]   weight_wb_addr;
  logic [7:0][127:0] weight_wb_wdata;
  logic [7:0]        equalizer_wb_ce;
  logic [7:0]        equalizer_wb_we;
  logic [7:0][7:0]   equalizer_wb_addr;
  logic [7:0][127:0] equalizer_wb_wdata;
  logic [7:0]        regen_wb_ce;
  logic [7:0][7:0]   regen_wb_addr;
  logic [7:0]        wb_ce;
  logic [7:0]        wb_we;
  logic [7:0][7:0]   wb_addr;
  logic [7:0][127:0] wb_wdata;
  logic [7:0][127:0] wb_rdata;

  // coefficients
  logic [1:0]        fitter_cf_ce;
  logic [1:0]        fitter_cf_we;
  logic [1:0][7:0]   fitter_cf_addr;
  logic [1:0][127:0] fitter_cf_wdata;
  logic [1:0]        impulse_cf_ce;
  logic [1:0]        impulse_cf_we;
  logic [1:0][7:0]   impulse_cf_addr;
  logic [1:0][127:0] impulse_cf_wdata;
  logic [1:0]        regen_cf_ce;
  logic [1:0][7:0]   regen_cf_addr;
  logic [1:0]        cf_ce;
  logic [1:0]        cf_we;
  logic [1:0][7:0]   cf_addr;
  logic [1:0][127:0] cf_wdata;
  logic [1:0][127:0] cf_rdata;

  // mean response
  logic [3:0]        weight_rs_ce;
  logic [3:0]        weight_rs_we;
  logic [3:0][10:0]  weight_rs_addr;
  logic [3:0][38:0]  weight_rs_wdata;
  logic [3:0]        equalizer_rs_ce;
  logic [3:0]        equalizer_rs_we;
  logic [3:0][10:0]  equalizer_rs_addr;
  logic [3:0][38:0]  equalizer_rs_wdata;
  logic [3:0]        rs_ce;
  logic [3:0]        rs_we;
  logic [3:0][10:0]  rs_addr;
  logic [3:0][38:0]  rs_wdata;
  logic [3:0][38:0]  rs_rdata;

  // scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // resets and register file
  icic_reset u_reset (
    .clk        (ck_core),
    .rst_core_n (rst_core_n),
    .port_clear (port_clear),
    .core_rst   (core_rst)
  );

  icic_regfile u_regfile (
    .clk            (ck_fab),
    .rst_fab_n      (rst_fab_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .req_toggle     (req_toggle),
    .req_set        (req_set),
    .fab_down       (fab_down),
    .core_down_seen (core_down_seen),
    .event_ack      (event_ack),
    .req_ack        (req_ack),
    .core_down      (core_down),
    .fab_down_seen  (fab_down_seen),
    .pend_flag      (pend_flag),
    .event_toggle   (event_toggle),
    .event_word     (event_word)
  );

  icic_core_link u_core_link (
    .clk                (ck_core),
    .core_rst           (core_rst),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .req_set            (req_set),
    .fab_down           (fab_down),
    .core_down_seen     (core_down_seen),
    .event_ack          (event_ack),
    .req_ack            (req_ack),
    .core_down          (core_down),
    .fab_down_seen      (fab_down_seen),
    .pend_flag          (pend_flag),
    .event_toggle       (event_toggle),
    .event_word         (event_word),
    .pend_take          (pend_take),
    .ev_overrun         (ev_overrun),
    .ev_framing         (ev_framing),
    .ev_overflow        (ev_overflow),
    .sym_done           (sym_done),
    .pend_valid         (pend_valid),
    .pend_constellation (pend_constellation),
    .pend_iterations    (pend_iterations),
    .pend_first         (pend_first),
    .pend_last          (pend_last),
    .pend_period        (pend_period),
    .flush              (flush)
  );

  // inputs and sequencer
  icic_sample_in u_sample_in (
    .clk            (ck_core),
    .rst            (core_rst),
    .port_clear     (port_clear),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_symbol     (smp_symbol),
    .smp_last       (smp_last),
    .smp_ready      (smp_ready),
    .list_pending   (list_pending),
    .symbol_begin   (symbol_begin),
    .symbol_drop    (symbol_drop),
    .symbol_tag     (symbol_tag),
    .complete_valid (complete_valid),
    .complete_slot  (complete_slot),
    .complete_tag   (complete_tag),
    .complete_take  (complete_take),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .sr_en          (sr_en),
    .sr_slot        (sr_slot),
    .sr_quad        (sr_quad),
    .sr_data        (sr_data),
    .ev_overrun     (ev_overrun),
    .ev_framing     (ev_framing)
  );

  icic_path_in u_path_in (
    .clk          (ck_core),
    .rst          (core_rst),
    .port_clear   (port_clear),
    .scan_en      (scan_en),
    .pth_valid    (pth_valid),
    .pth_data     (pth_data),
    .pth_symbol   (pth_symbol),
    .pth_last     (pth_last),
    .pth_ready    (pth_ready),
    .symbol_begin (symbol_begin),
    .symbol_drop  (symbol_drop),
    .symbol_tag   (symbol_tag),
    .list_pending (list_pending),
    .flush        (flush),
    .fit_ready    (fit_ready),
    .fit_load     (fit_load),
    .fit_release  (fit_release),
    .pr_en        (pr_en),
    .pr_addr      (pr_addr),
    .pr_prev      (pr_prev),
    .pr_cur       (pr_cur),
    .pr_next      (pr_next),
    .len_prev     (len_prev),
    .len_cur      (len_cur),
    .len_next     (len_next),
    .ev_overflow  (ev_overflow)
  );

  icic_sequencer u_sequencer (
    .clk                (ck_core),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_tag       (complete_tag),
    .complete_take      (complete_take),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .fit_ready          (fit_ready),
    .len_cur            (len_cur),
    .fit_load           (fit_load),
    .fit_release        (fit_release),
    .pend_valid         (pend_valid),
    .pend_constellation (pend_constellation),
    .pend_iterations    (pend_iterations),
    .pend_first         (pend_first),
    .pend_last          (pend_last),
    .pend_period        (pend_period),
    .pend_take          (pend_take),
    .fitter_start       (fitter_start),
    .fitter_done        (fitter_done),
    .impulse_start      (impulse_start),
    .impulse_done       (impulse_done),
    .fft_start          (fft_start),
    .fft_done           (fft_done),
    .weight_start       (weight_start),
    .weight_done        (weight_done),
    .copy_start         (copy_start),
    .copy_done          (copy_done),
    .equalizer_start    (equalizer_start),
    .equalizer_done     (equalizer_done),
    .regen_start        (regen_start),
    .regen_done         (regen_done),
    .fft_mode           (fft_mode),
    .equalizer_final    (equalizer_final),
    .coef_select        (coef_select),
    .slot               (slot),
    .path_count         (path_count),
    .period             (period),
    .constellation      (constellation),
    .first              (first),
    .last               (last)
  );

  // processing units
  icic_fitter u_fitter (
    .clk      (ck_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .start    (fitter_start),
    .done     (fitter_done),
    .period   (period),
    .cf_sel   (coef_select),
    .pr_en    (pr_en),
    .pr_addr  (pr_addr),
    .pr_prev  (pr_prev),
    .pr_cur   (pr_cur),
    .pr_next  (pr_next),
    .len_prev (len_prev),
    .len_cur  (len_cur),
    .len_next (len_next),
    .cf_ce    (fitter_cf_ce),
    .cf_we    (fitter_cf_we),
    .cf_addr  (fitter_cf_addr),
    .cf_wdata (fitter_cf_wdata)
  );

  icic_impulse u_impulse (
    .clk        (ck_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .start      (impulse_start),
    .done       (impulse_done),
    .path_count (path_count),
    .cf_sel     (coef_select),
    .cf_ce      (impulse_cf_ce),
    .cf_we      (impulse_cf_we),
    .cf_addr    (impulse_cf_addr),
    .cf_wdata   (impulse_cf_wdata),
    .cf_rdata   (cf_rdata),
    .wa_ce      (impulse_wa_ce),
    .wa_we      (impulse_wa_we),
    .wa_addr    (impulse_wa_addr),
    .wa_wdata   (impulse_wa_wdata),
    .wa_rdata   (wa_rdata)
  );

  icic_copy u_copy (
    .clk      (ck_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .start    (copy_start),
    .done     (copy_done),
    .slot     (slot),
    .sr_en    (copy_sr_en),
    .sr_slot  (copy_sr_slot),
    .sr_quad  (copy_sr_quad),
    .sr_data  (sr_data),
    .wa_ce    (copy_wa_ce),
    .wa_we    (copy_wa_we),
    .wa_addr  (copy_wa_addr),
    .wa_wdata (copy_wa_wdata)
  );

  icic_fft u_fft (
    .clk      (ck_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .start    (fft_start),
    .done     (fft_done),
    .mode     (fft_mode),
    .wa_ce    (fft_wa_ce),
    .wa_we    (fft_wa_we),
    .wa_addr  (fft_wa_addr),
    .wa_wdata (fft_wa_wdata),
    .wa_rdata (wa_rdata),
    .wb_ce    (fft_wb_ce),
    .wb_we    (fft_wb_we),
    .wb_addr  (fft_wb_addr),
    .wb_wdata (fft_wb_wdata),
    .wb_rdata (wb_rdata)
  );

  icic_weight u_weight (
    .clk      (ck_core),
    .rst      (core_rst),
    .scan_en  (scan_en),
    .start    (weight_start),
    .done     (weight_done),
    .wb_ce    (weight_wb_ce),
    .wb_we    (weight_wb_we),
    .wb_addr  (weight_wb_addr),
    .wb_wdata (weight_wb_wdata),
    .wb_rdata (wb_rdata),
    .rs_ce    (weight_rs_ce),
    .rs_we    (weight_rs_we),
    .rs_addr  (weight_rs_addr),
    .rs_wdata (weight_rs_wdata)
  );

  icic_equalizer u_equalizer (
    .clk           (ck_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .start         (equalizer_start),
    .done          (equalizer_done),
    .final_pass    (equalizer_final),
    .constellation (constellation),
    .first         (first),
    .last          (last),
    .wb_ce         (equalizer_wb_ce),
    .wb_we         (equalizer_wb_we),
    .wb_addr       (equalizer_wb_addr),
    .wb_wdata      (equalizer_wb_wdata),
    .wb_rdata      (wb_rdata),
    .wa_ce         (equalizer_wa_ce),
    .wa_we         (equalizer_wa_we),
    .wa_addr       (equalizer_wa_addr),
    .wa_wdata      (equalizer_wa_wdata),
    .rs_ce         (equalizer_rs_ce),
    .rs_we         (equalizer_rs_we),
    .rs_addr       (equalizer_rs_addr),
    .rs_wdata      (equalizer_rs_wdata),
    .rs_rdata      (rs_rdata),
    .eo_valid      (eo_valid),
    .eo_data       (eo_data),
    .eo_last       (eo_last),
    .eo_ready      (eo_ready)
  );

  icic_car_out u_car_out (
    .clk        (ck_core),
    .rst        (core_rst),
    .port_clear (port_clear),
    .scan_en    (scan_en),
    .eo_valid   (eo_valid),
    .eo_data    (eo_data),
    .eo_last    (eo_last),
    .eo_ready   (eo_ready),
    .car_valid  (car_valid),
    .car_data   (car_data),
    .car_last   (car_last),
    .car_ready  (car_ready),
    .sym_done   (sym_done)
  );

  icic_regen #(
    .LANES (LANES)
  ) u_regen (
    .clk        (ck_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .start      (regen_start),
    .done       (regen_done),
    .path_count (path_count),
    .cf_sel     (coef_select),
    .slot       (slot),
    .cf_ce      (regen_cf_ce),
    .cf_addr    (regen_cf_addr),
    .cf_rdata   (cf_rdata),
    .wb_ce      (regen_wb_ce),
    .wb_addr    (regen_wb_addr),
    .wb_rdata   (wb_rdata),
    .sr_en      (regen_sr_en),
    .sr_slot    (regen_sr_slot),
    .sr_quad    (regen_sr_quad),
    .sr_data    (sr_data),
    .wa_ce      (regen_wa_ce),
    .wa_we      (regen_wa_we),
    .wa_addr    (regen_wa_addr),
    .wa_wdata   (regen_wa_wdata)
  );

  // merge the memory buses, each idle unit drives zero
  assign sr_en   = copy_sr_en | regen_sr_en;
  assign sr_slot = copy_sr_slot | regen_sr_slot;
  assign sr_quad = copy_sr_quad | regen_sr_quad;

  assign wa_ce    = impulse_wa_ce | copy_wa_ce | fft_wa_ce | equalizer_wa_ce | regen_wa_ce;
  assign wa_we    = impulse_wa_we | copy_wa_we | fft_wa_we | equalizer_wa_we | regen_wa_we;
  assign wa_addr  = impulse_wa_addr | copy_wa_addr | fft_wa_addr | equalizer_wa_addr | regen_wa_addr;
  assign wa_wdata = impulse_wa_wdata | copy_wa_wdata | fft_wa_wdata | equalizer_wa_wdata | regen_wa_wdata;

  assign wb_ce    = fft_wb_ce | weight_wb_ce | equalizer_wb_ce | regen_wb_ce;
  assign wb_we    = fft_wb_we | weight_wb_we | equalizer_wb_we;
  assign wb_addr  = fft_wb_addr | weight_wb_addr | equalizer_wb_addr | regen_wb_addr;
  assign wb_wdata = fft_wb_wdata | weight_wb_wdata | equalizer_wb_wdata;

  assign cf_ce    = fitter_cf_ce | impulse_cf_ce | regen_cf_ce;
  assign cf_we    = fitter_cf_we | impulse_cf_we;
  assign cf_addr  = fitter_cf_addr | impulse_cf_addr | regen_cf_addr;
  assign cf_wdata = fitter_cf_wdata | impulse_cf_wdata;

  assign rs_ce    = weight_rs_ce | equalizer_rs_ce;
  assign rs_we    = weight_rs_we | equalizer_rs_we;
  assign rs_addr  = weight_rs_addr | equalizer_rs_addr;
  assign rs_wdata = weight_rs_wdata | equalizer_rs_wdata;

  // work buffer A
  icic_mem_256x128 u_wka_bank0 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[0]), .we(wa_we[0]), .addr(wa_addr[0]), .wdata(wa_wdata[0]), .rdata(wa_rdata[0]));
  icic_mem_256x128 u_wka_bank1 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[1]), .we(wa_we[1]), .addr(wa_addr[1]), .wdata(wa_wdata[1]), .rdata(wa_rdata[1]));
  icic_mem_256x128 u_wka_bank2 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[2]), .we(wa_we[2]), .addr(wa_addr[2]), .wdata(wa_wdata[2]), .rdata(wa_rdata[2]));
  icic_mem_256x128 u_wka_bank3 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[3]), .we(wa_we[3]), .addr(wa_addr[3]), .wdata(wa_wdata[3]), .rdata(wa_rdata[3]));
  icic_mem_256x128 u_wka_bank4 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[4]), .we(wa_we[4]), .addr(wa_addr[4]), .wdata(wa_wdata[4]), .rdata(wa_rdata[4]));
  icic_mem_256x128 u_wka_bank5 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[5]), .we(wa_we[5]), .addr(wa_addr[5]), .wdata(wa_wdata[5]), .rdata(wa_rdata[5]));
  icic_mem_256x128 u_wka_bank6 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[6]), .we(wa_we[6]), .addr(wa_addr[6]), .wdata(wa_wdata[6]), .rdata(wa_rdata[6]));
  icic_mem_256x128 u_wka_bank7 (.clk(ck_core), .test_enable(scan_en), .ce(wa_ce[7]), .we(wa_we[7]), .addr(wa_addr[7]), .wdata(wa_wdata[7]), .rdata(wa_rdata[7]));

  // work buffer B
  icic_mem_256x128 u_wkb_bank0 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[0]), .we(wb_we[0]), .addr(wb_addr[0]), .wdata(wb_wdata[0]), .rdata(wb_rdata[0]));
  icic_mem_256x128 u_wkb_bank1 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[1]), .we(wb_we[1]), .addr(wb_addr[1]), .wdata(wb_wdata[1]), .rdata(wb_rdata[1]));
  icic_mem_256x128 u_wkb_bank2 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[2]), .we(wb_we[2]), .addr(wb_addr[2]), .wdata(wb_wdata[2]), .rdata(wb_rdata[2]));
  icic_mem_256x128 u_wkb_bank3 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[3]), .we(wb_we[3]), .addr(wb_addr[3]), .wdata(wb_wdata[3]), .rdata(wb_rdata[3]));
  icic_mem_256x128 u_wkb_bank4 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[4]), .we(wb_we[4]), .addr(wb_addr[4]), .wdata(wb_wdata[4]), .rdata(wb_rdata[4]));
  icic_mem_256x128 u_wkb_bank5 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[5]), .we(wb_we[5]), .addr(wb_addr[5]), .wdata(wb_wdata[5]), .rdata(wb_rdata[5]));
  icic_mem_256x128 u_wkb_bank6 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[6]), .we(wb_we[6]), .addr(wb_addr[6]), .wdata(wb_wdata[6]), .rdata(wb_rdata[6]));
  icic_mem_256x128 u_wkb_bank7 (.clk(ck_core), .test_enable(scan_en), .ce(wb_ce[7]), .we(wb_we[7]), .addr(wb_addr[7]), .wdata(wb_wdata[7]), .rdata(wb_rdata[7]));

  // coefficients, one macro per symbol parity
  icic_mem_256x128 u_coef0 (.clk(ck_core), .test_enable(scan_en), .ce(cf_ce[0]), .we(cf_we[0]), .addr(cf_addr[0]), .wdata(cf_wdata[0]), .rdata(cf_rdata[0]));
  icic_mem_256x128 u_coef1 (.clk(ck_core), .test_enable(scan_en), .ce(cf_ce[1]), .we(cf_we[1]), .addr(cf_addr[1]), .wdata(cf_wdata[1]), .rdata(cf_rdata[1]));

  // mean response, carrier k in macro k mod 4
  icic_mem_2048x39 u_resp0 (.clk(ck_core), .test_enable(scan_en), .ce(rs_ce[0]), .we(rs_we[0]), .addr(rs_addr[0]), .wdata(rs_wdata[0]), .rdata(rs_rdata[0]));
  icic_mem_2048x39 u_resp1 (.clk(ck_core), .test_enable(scan_en), .ce(rs_ce[1]), .we(rs_we[1]), .addr(rs_addr[1]), .wdata(rs_wdata[1]), .rdata(rs_rdata[1]));
  icic_mem_2048x39 u_resp2 (.clk(ck_core), .test_enable(scan_en), .ce(rs_ce[2]), .we(rs_we[2]), .addr(rs_addr[2]), .wdata(rs_wdata[2]), .rdata(rs_rdata[2]));
  icic_mem_2048x39 u_resp3 (.clk(ck_core), .test_enable(scan_en), .ce(rs_ce[3]), .we(rs_we[3]), .addr(rs_addr[3]), .wdata(rs_wdata[3]), .rdata(rs_rdata[3]));

endmodule
