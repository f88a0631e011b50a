// Echo-canceller reference alignment engine, top level
module dalry_eca #(
  parameter int LANES = 48
) (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [5:0]  afe_data,
  input  logic [9:0]  tx_ref,
  input  logic        tx_valid,
  output logic [15:0] ec_ref,
  output logic        ec_ref_valid,
  input  logic [11:0] ec_err,
  input  logic        ec_err_valid,
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic rx_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst_n_apb;
  logic core_up_apb;
  logic rx_rst_n_core;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync u_rx_reset (
    .clk(rx_fclk),
    .rst_n_in(rx_rst_n && core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n_sync)
  );

  reset_sync u_apb_reset (
    .clk(clk_apb),
    .rst_n_in(apb_rst_n),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n_sync)
  );

  reset_sync u_apb_core_reset (
    .clk(clk_apb),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_apb)
  );

  // The core-in-reset flag falls asynchronously, so the APB side reads it through a synchronizer. It resets to
  // one so that the first transfer after an APB reset is not refused; the acknowledge synchronizer, which also
  // resets to one, holds that transfer until the flag has passed.
  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_up_apb (
    .clk(clk_apb),
    .rst_n(apb_rst_n_sync),
    .d(core_rst_n_apb),
    .q(core_up_apb)
  );

  // An rx_rst_n pulse shorter than a core period clears the FIFO write side at once. The catch holds it low
  // until two core edges after the pulse ends, so the read side's synchronizer always sees it.
  logic rx_rst_n_caught;

  reset_sync u_rx_reset_catch (
    .clk(clk_core),
    .rst_n_in(rx_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rx_rst_n_caught)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_rx_reset_core (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .d(rx_rst_n_caught),
    .q(rx_rst_n_core)
  );

  // Sequencer and registers
  logic [4:0]  frame_slot;
  logic        start_command;
  logic        abort_command;
  logic        hold;
  logic        auto_reacq;
  logic        pol_override;
  logic        pol_inverted;
  logic [9:0]  lag_first;
  logic [6:0]  passes;
  logic [12:0] offset;
  logic [12:0] threshold;
  logic [11:0] qual;
  logic [4:0]  kp;
  logic [4:0]  ki;
  logic [4:0]  lat;
  logic [3:0]  reacq_limit;
  logic        delay_write;
  logic [31:0] delay_value;
  logic [2:0]  state;
  logic [3:0]  tries;
  logic        track;
  logic        align_load;
  logic [11:0] align_int;
  logic        align_negative;
  logic [9:0]  result_lag;
  logic        result_negative;
  logic [20:0] result_peak;
  logic [31:0] result_qsum;
  logic        lag_range_event;
  logic        no_peak_event;
  logic        reacq_limit_event;

  // Capture front end
  logic [11:0] rx_sample;
  logic [11:0] rx_data;
  logic        fifo_running;
  logic        slip;
  logic        fifo_restart;
  logic signed [13:0] x_sample;
  logic        x_valid;

  afe_capture u_afe_capture (
    .rx_fclk(rx_fclk),
    .rst_n(rx_rst_n_sync),
    .afe_data(afe_data),
    .sample(rx_sample)
  );

  rx_fifo u_rx_fifo (
    .wr_clk(rx_fclk),
    .wr_rst_n(rx_rst_n_sync),
    .wr_data(rx_sample),
    .rd_clk(clk_core),
    .rd_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .rd_clear(!rx_rst_n_core),
    .rd_data(rx_data),
    .running(fifo_running),
    .slip(slip),
    .restart(fifo_restart)
  );

  decimator #(
    .IN_WIDTH(12),
    .SHIFT(6)
  ) u_rx_decimator (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .phase(frame_slot[1:0]),
    .in_sample(rx_data),
    .out_sample(x_sample),
    .out_valid(x_valid)
  );

  // Transmit history and interpolator
  logic [7:0][9:0] taps;
  logic [3:0]  taps_phase;
  logic        taps_valid;
  logic        hist_full;
  logic [9:0]  tx_sample;
  logic signed [16:0] slope;
  logic        slope_valid;
  logic [31:0] delay;
  logic [31:0] integrator;
  logic        clamp_hit;
  logic        sw_clamped;
  logic        pol_negative;

  tx_history u_tx_history (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .tx_ref(tx_ref),
    .tx_valid(tx_valid),
    .delay(delay),
    .track(track),
    .tx_sample(tx_sample),
    .taps(taps),
    .taps_phase(taps_phase),
    .taps_valid(taps_valid),
    .hist_full(hist_full)
  );

  interpolator u_interpolator (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .taps(taps),
    .taps_phase(taps_phase),
    .taps_valid(taps_valid),
    .ec_ref(ec_ref),
    .ec_ref_valid(ec_ref_valid),
    .slope(slope),
    .slope_valid(slope_valid)
  );

  // Drift tracker
  drift_tracker u_drift_tracker (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .ec_err(ec_err),
    .ec_err_valid(ec_err_valid),
    .slope(slope),
    .slope_valid(slope_valid),
    .track(track),
    .hold(hold),
    .pol_ovr(pol_override),
    .pol(pol_inverted),
    .kp(kp),
    .ki(ki),
    .lat(lat),
    .align_load(align_load),
    .align_int(align_int),
    .align_neg(align_negative),
    .sw_write(delay_write),
    .sw_value(delay_value),
    .delay(delay),
    .integ(integrator),
    .clamp_hit(clamp_hit),
    .sw_clamped(sw_clamped),
    .pol_neg(pol_negative)
  );

  // Transmit decimator and coarse correlator
  logic signed [13:0] u_sample;
  logic        u_valid;
  logic        level_ready;
  logic        sweep_start;
  logic        sweep_abort;
  logic        sweep_done;
  logic [6:0]  pass_index;
  logic [9:0]  best_lag;
  logic        best_negative;
  logic [20:0] peak;
  logic [31:0] qsum;

  decimator #(
    .IN_WIDTH(10),
    .SHIFT(4)
  ) u_tx_decimator (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .phase(frame_slot[1:0]),
    .in_sample(tx_sample),
    .out_sample(u_sample),
    .out_valid(u_valid)
  );

  coarse_correlator #(
    .LANES(LANES)
  ) u_coarse_correlator (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .frame_slot(frame_slot),
    .x(x_sample),
    .x_valid(x_valid),
    .u(u_sample),
    .u_valid(u_valid),
    .threshold(threshold),
    .lag_first(lag_first),
    .passes(passes),
    .sweep_start(sweep_start),
    .sweep_abort(sweep_abort),
    .level_ready(level_ready),
    .sweep_busy(),
    .sweep_done(sweep_done),
    .pass_index(pass_index),
    .best_lag(best_lag),
    .best_neg(best_negative),
    .peak(peak),
    .qsum(qsum)
  );

  sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .frame_slot(frame_slot),
    .start_command(start_command),
    .abort_command(abort_command),
    .auto_reacq(auto_reacq),
    .reacq_limit(reacq_limit),
    .qual(qual),
    .offset(offset),
    .hist_full(hist_full),
    .level_ready(level_ready),
    .slip(slip),
    .sweep_start(sweep_start),
    .sweep_abort(sweep_abort),
    .sweep_done(sweep_done),
    .best_lag(best_lag),
    .best_negative(best_negative),
    .peak(peak),
    .qsum(qsum),
    .clamp_hit(clamp_hit),
    .track(track),
    .align_load(align_load),
    .align_int(align_int),
    .align_negative(align_negative),
    .state(state),
    .tries(tries),
    .result_lag(result_lag),
    .result_negative(result_negative),
    .result_peak(result_peak),
    .result_qsum(result_qsum),
    .lag_range_event(lag_range_event),
    .no_peak_event(no_peak_event),
    .reacq_limit_event(reacq_limit_event)
  );

  // APB slave and registers
  logic        req;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  apb_slave u_apb_slave (
    .clk(clk_apb),
    .rst_n(apb_rst_n_sync),
    .scan_en(scan_en),
    .core_rst_n(core_up_apb),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr[11:2]),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error)
  );

  csr #(
    .LANES(LANES)
  ) u_csr (
    .clk(clk_core),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .req(req),
    .req_addr(req_addr),
    .req_write(req_write),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .start_command(start_command),
    .abort_command(abort_command),
    .hold(hold),
    .auto_reacq(auto_reacq),
    .pol_override(pol_override),
    .pol_inverted(pol_inverted),
    .lag_first(lag_first),
    .passes(passes),
    .offset(offset),
    .threshold(threshold),
    .qual(qual),
    .kp(kp),
    .ki(ki),
    .lat(lat),
    .reacq_limit(reacq_limit),
    .delay_write(delay_write),
    .delay_value(delay_value),
    .state(state),
    .pol_negative(pol_negative),
    .hist_full(hist_full),
    .fifo_running(fifo_running),
    .tries(tries),
    .pass_index(pass_index),
    .result_lag(result_lag),
    .result_negative(result_negative),
    .result_peak(result_peak),
    .result_qsum(result_qsum),
    .integrator(integrator),
    .delay(delay),
    .lag_range_event(lag_range_event),
    .no_peak_event(no_peak_event),
    .clamp_event(clamp_hit),
    .slip_event(slip),
    .reacq_limit_event(reacq_limit_event),
    .sw_clamp_event(sw_clamped),
    .restart_event(fifo_restart)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
