// Symbol sequencer

module icic_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        complete_valid,
  input  logic [1:0]  complete_slot,
  input  logic [1:0]  complete_tag,
  output logic        complete_take,
  output logic        release_valid,
  output logic [1:0]  release_slot,

  input  logic        fit_ready,
  input  logic [8:0]  len_cur,
  output logic        fit_load,
  output logic        fit_release,

  input  logic        pend_valid,
  input  logic [1:0]  pend_constellation,
  input  logic [1:0]  pend_iterations,
  input  logic [12:0] pend_first,
  input  logic [12:0] pend_last,
  input  logic [13:0] pend_period,
  output logic        pend_take,

  output logic        fitter_start,
  input  logic        fitter_done,
  output logic        impulse_start,
  input  logic        impulse_done,
  output logic        fft_start,
  input  logic        fft_done,
  output logic        weight_start,
  input  logic        weight_done,
  output logic        copy_start,
  input  logic        copy_done,
  output logic        equalizer_start,
  input  logic        equalizer_done,
  output logic        regen_start,
  input  logic        regen_done,

  output logic [1:0]  fft_mode,
  output logic        equalizer_final,
  output logic        coef_select,
  output logic [1:0]  slot,
  output logic [8:0]  path_count,
  output logic [13:0] period,
  output logic [1:0]  constellation,
  output logic [12:0] first,
  output logic [12:0] last
);

  import icic_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    FIT,
    IMPULSE,
    RESPONSE,
    WEIGHT,
    COPY,
    FORWARD,
    EQUALIZE,
    INVERSE,
    REGEN
  } step_t;

  step_t       step;
  logic [1:0]  iterations;
  logic [1:0]  iteration;
  logic        gated_clk;
  logic        active;
  logic        last_pass;
  logic        launch_ready;

  // gate the clock between symbols
  assign active = rst | complete_valid | (step != IDLE);

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign last_pass = iteration == iterations;

  // Register the start condition, which comes from the list queue lookup of the path
  // input. Only the sequencer's own steps make it false again, so a cycle of lag is safe.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      launch_ready <= 1'b0;
    end else begin
      launch_ready <= complete_valid & fit_ready;
    end
  end

  // walk the steps of one symbol
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step            <= IDLE;
      iteration       <= 2'd0;
      complete_take   <= 1'b0;
      fit_load        <= 1'b0;
      pend_take       <= 1'b0;
      fit_release     <= 1'b0;
      release_valid   <= 1'b0;
      release_slot    <= 2'd0;
      fitter_start    <= 1'b0;
      impulse_start   <= 1'b0;
      fft_start       <= 1'b0;
      weight_start    <= 1'b0;
      copy_start      <= 1'b0;
      equalizer_start <= 1'b0;
      regen_start     <= 1'b0;
      fft_mode        <= FFT_SIGNAL;
      equalizer_final <= 1'b0;
      coef_select     <= 1'b0;
      slot            <= 2'd0;
      path_count      <= 9'd0;
    end else begin
      complete_take   <= 1'b0;
      fit_load        <= 1'b0;
      pend_take       <= 1'b0;
      fit_release     <= 1'b0;
      release_valid   <= 1'b0;
      fitter_start    <= 1'b0;
      impulse_start   <= 1'b0;
      fft_start       <= 1'b0;
      weight_start    <= 1'b0;
      copy_start      <= 1'b0;
      equalizer_start <= 1'b0;
      regen_start     <= 1'b0;
      case (step)
        IDLE: begin
          if (launch_ready) begin
            step          <= LOAD;
            complete_take <= 1'b1;
            fit_load      <= 1'b1;
            pend_take     <= pend_valid;
            slot          <= complete_slot;
            coef_select   <= complete_tag[0];
            release_slot  <= complete_slot;
            iteration     <= 2'd0;
          end
        end
        LOAD: begin
          step         <= FIT;
          fitter_start <= 1'b1;
        end
        FIT: begin
          if (fitter_done) begin
            step          <= IMPULSE;
            impulse_start <= 1'b1;
            fit_release   <= 1'b1;
            path_count    <= len_cur;
          end
        end
        IMPULSE: begin
          if (impulse_done) begin
            step      <= RESPONSE;
            fft_start <= 1'b1;
            fft_mode  <= FFT_IMPULSE;
          end
        end
        RESPONSE: begin
          if (fft_done) begin
            step         <= WEIGHT;
            weight_start <= 1'b1;
          end
        end
        WEIGHT: begin
          if (weight_done) begin
            step       <= COPY;
            copy_start <= 1'b1;
          end
        end
        COPY: begin
          if (copy_done) begin
            step          <= FORWARD;
            fft_start     <= 1'b1;
            fft_mode      <= FFT_SIGNAL;
            release_valid <= iterations == 2'd0;
          end
        end
        FORWARD: begin
          if (fft_done) begin
            step            <= EQUALIZE;
            equalizer_start <= 1'b1;
            equalizer_final <= last_pass;
          end
        end
        EQUALIZE: begin
          if (equalizer_done) begin
            if (last_pass) begin
              step <= IDLE;
            end else begin
              step      <= INVERSE;
              fft_start <= 1'b1;
              fft_mode  <= FFT_INVERSE;
              iteration <= iteration + 2'd1;
            end
          end
        end
        INVERSE: begin
          if (fft_done) begin
            step        <= REGEN;
            regen_start <= 1'b1;
          end
        end
        REGEN: begin
          if (regen_done) begin
            step          <= FORWARD;
            fft_start     <= 1'b1;
            fft_mode      <= FFT_SIGNAL;
            release_valid <= last_pass;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // take the pending configuration at the symbol start
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      constellation <= CONST_QAM256;
      iterations    <= 2'd3;
      first         <= 13'd688;
      last          <= 13'd7504;
      period        <= 14'd8256;
    end else if (pend_take) begin
      constellation <= pend_constellation;
      iterations    <= pend_iterations;
      first         <= pend_first;
      last          <= pend_last;
      period        <= pend_period;
    end
  end

endmodule
