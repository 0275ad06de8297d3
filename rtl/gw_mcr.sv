// ===================================================================
// gw_mcr.sv
// Media clock recovery sequencer and shared datapath
// ===================================================================

module gw_mcr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // accepted tick and its time
  input  logic         tick,
  input  logic [31:0]  tick_time,

  // settings
  input  logic [7:0]   pres_offset,
  input  logic [15:0]  loop_kp,
  input  logic [15:0]  loop_ki,
  input  logic [3:0]   nco_shift,
  input  logic [7:0]   loop_enable,
  input  logic [7:0]   rate96,
  input  logic [23:0]  frame_period,

  // per-stream state, stream s at [s*W +: W]
  input  logic [7:0]   align_due,
  input  logic [7:0]   update_due,
  input  logic [7:0]   offset_saturated,
  input  logic [7:0]   offset_msb,
  input  logic [127:0] start_index,
  input  logic [255:0] start_time,
  input  logic [255:0] packet_time,
  input  logic [127:0] position_fraction,
  input  logic [255:0] nco_words,
  input  logic [255:0] integrators,

  // writes to the stream controllers
  output logic [2:0]   write_stream,
  output logic         align_write,
  output logic         loop_write,
  output logic         ratio_write,
  output logic [63:0]  write_data,

  // NCO word output
  output logic         nco_valid,
  output logic [2:0]   nco_stream,
  output logic [31:0]  nco_word
);

  // Samples per nanosecond x 2^40, and nanoseconds per sample
  localparam logic [26:0] SCALE_48  = 27'd52_776_558;
  localparam logic [26:0] SCALE_96  = 27'd105_553_116;
  localparam logic [26:0] PERIOD_48 = 27'd20_833;
  localparam logic [26:0] PERIOD_96 = 27'd10_417;

  typedef enum logic [4:0] {
    IDLE,
    START,
    ALIGN_SCAN,
    ALIGN_BASE,
    ALIGN_SCALE,
    ALIGN_MULTIPLY_1,
    ALIGN_MULTIPLY_2,
    ALIGN_POSITION,
    ALIGN_ADD,
    ALIGN_WRITE,
    MAIN_SCAN,
    LOOP_DIFFERENCE,
    LOOP_MULTIPLY,
    LOOP_OFFSET,
    LOOP_ADD_1,
    LOOP_ERROR,
    LOOP_PROPORTIONAL,
    LOOP_MULTIPLY_2,
    LOOP_INTEGRATE,
    LOOP_ADD_2,
    LOOP_INTEGRATOR,
    LOOP_ADD_3,
    LOOP_WORD,
    RATIO_MULTIPLY_1,
    RATIO_MULTIPLY_2,
    RATIO_WRITE
  } step_t;

  step_t      step;
  step_t      step_next;
  logic [2:0] stream;
  logic [2:0] stream_next;

  // -----------------------------------------------------------------
  // Settings of the tick
  // -----------------------------------------------------------------

  logic        tick_clk;
  logic [31:0] tick_time_held;
  logic [7:0]  pres_offset_held;
  logic [15:0] loop_kp_held;
  logic [15:0] loop_ki_held;
  logic [3:0]  nco_shift_held;
  logic [7:0]  loop_enable_held;
  logic [7:0]  rate96_held;
  logic [23:0] period_held;

  gw_clock_gate u_tick_gate (
    .clk         (clk),
    .enable      (tick),
    .test_enable (test_mode),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    tick_time_held   <= tick_time;
    pres_offset_held <= pres_offset;
    loop_kp_held     <= loop_kp;
    loop_ki_held     <= loop_ki;
    nco_shift_held   <= nco_shift;
    loop_enable_held <= loop_enable;
    rate96_held      <= rate96;
  end

  // The period is taken one cycle after the tick, once a window that ends
  // with the tick's own pulse has been stored.
  always_ff @(posedge clk) begin
    if (step == START) begin
      period_held <= frame_period;
    end
  end

  // -----------------------------------------------------------------
  // Stream select
  // -----------------------------------------------------------------

  logic [15:0] stream_start_index;
  logic [31:0] stream_start_time;
  logic [31:0] stream_packet_time;
  logic [15:0] stream_fraction;
  logic [31:0] stream_word;
  logic [31:0] stream_integrator;
  logic [26:0] stream_scale;
  logic [26:0] stream_sample_period;
  logic [16:0] stream_offset;

  assign stream_start_index   = start_index[stream*16 +: 16];
  assign stream_start_time    = start_time[stream*32 +: 32];
  assign stream_packet_time   = packet_time[stream*32 +: 32];
  assign stream_fraction      = position_fraction[stream*16 +: 16];
  assign stream_word          = nco_words[stream*32 +: 32];
  assign stream_integrator    = integrators[stream*32 +: 32];
  assign stream_scale         = rate96_held[stream] ? SCALE_96 : SCALE_48;
  assign stream_sample_period = rate96_held[stream] ? PERIOD_96 : PERIOD_48;

  // Q, the reach of the packet in 1/65536 samples
  assign stream_offset = offset_saturated[stream] ? 17'h1_FFFF : {offset_msb[stream], stream_fraction};

  // -----------------------------------------------------------------
  // Adder
  // -----------------------------------------------------------------

  logic        add_load;
  logic [47:0] add_a;
  logic [47:0] add_b;
  logic        add_carry;
  logic [47:0] addend_a;
  logic [47:0] addend_b;
  logic        addend_carry;
  logic [47:0] sum;

  always_ff @(posedge clk) begin
    if (add_load) begin
      addend_a     <= add_a;
      addend_b     <= add_b;
      addend_carry <= add_carry;
    end
  end

  always_ff @(posedge clk) begin
    sum <= addend_a + addend_b + {47'd0, addend_carry};
  end

  // -----------------------------------------------------------------
  // Multiplier
  // -----------------------------------------------------------------

  logic               multiply_load;
  logic signed [32:0] multiply_a;
  logic        [26:0] multiply_b;
  logic signed [59:0] product;

  gw_mcr_multiplier u_multiplier (
    .clk          (clk),
    .load         (multiply_load),
    .multiplicand (multiply_a),
    .multiplier   (multiply_b),
    .product      (product)
  );

  // -----------------------------------------------------------------
  // Result formats
  // -----------------------------------------------------------------

  logic [32:0] delay;
  logic [31:0] error_value;
  logic [31:0] clamp_value;
  logic [47:0] ratio_wide;
  logic [31:0] ratio_value;

  // D = max(0, T0 - t_tick), from the low 32 bits of the sum
  assign delay = sum[31] ? 33'd0 : {2'b00, sum[30:0]};

  // e, saturated to 32 bits signed
  assign error_value = (sum[47:31] == {17{sum[47]}}) ? sum[31:0] : {sum[47], {31{!sum[47]}}};

  // I and V, clamped to 0 .. 2^32 - 1
  assign clamp_value = sum[47] ? 32'd0 : (|sum[46:32]) ? 32'hFFFF_FFFF : sum[31:0];

  // R = min((V x M) >> (12 + NCO_SHIFT), 2^32 - 1)
  assign ratio_wide  = product[59:12] >> nco_shift_held;
  assign ratio_value = (|ratio_wide[47:32]) ? 32'hFFFF_FFFF : ratio_wide[31:0];

  // -----------------------------------------------------------------
  // Sequencer
  // -----------------------------------------------------------------

  logic [31:0] error;
  logic [31:0] integrator_new;
  logic        align_fire;
  logic        loop_fire;
  logic        ratio_fire;
  logic        nco_fire;
  logic [31:0] nco_value;
  logic        last_stream;

  assign last_stream = stream == 3'd7;

  always_comb begin
    step_next     = step;
    stream_next   = stream;
    add_load      = 1'b0;
    add_a         = 48'd0;
    add_b         = 48'd0;
    add_carry     = 1'b0;
    multiply_load = 1'b0;
    multiply_a    = 33'sd0;
    multiply_b    = 27'd0;
    align_fire    = 1'b0;
    loop_fire     = 1'b0;
    ratio_fire    = 1'b0;
    nco_fire      = 1'b0;
    nco_value     = stream_word;

    case (step)
      IDLE: begin
        if (tick) begin
          step_next = START;
        end
      end

      START: begin
        stream_next = 3'd0;
        step_next   = ALIGN_SCAN;
      end

      // Alignments first, so that streams leave ALIGN early
      ALIGN_SCAN: begin
        if (align_due[stream]) begin
          add_load  = 1'b1;
          add_a     = {16'd0, stream_start_time};
          add_b     = {16'd0, ~tick_time_held};
          add_carry = 1'b1;
          step_next = ALIGN_BASE;
        end else if (last_stream) begin
          stream_next = 3'd0;
          step_next   = MAIN_SCAN;
        end else begin
          stream_next = stream + 3'd1;
        end
      end

      ALIGN_BASE: begin
        add_load  = 1'b1;
        add_a     = {32'd0, stream_start_index};
        add_b     = {40'd0, pres_offset_held};
        step_next = ALIGN_SCALE;
      end

      ALIGN_SCALE: begin
        multiply_load = 1'b1;
        multiply_a    = delay;
        multiply_b    = stream_scale;
        step_next     = ALIGN_MULTIPLY_1;
      end

      ALIGN_MULTIPLY_1: begin
        step_next = ALIGN_MULTIPLY_2;
      end

      ALIGN_MULTIPLY_2: begin
        step_next = ALIGN_POSITION;
      end

      ALIGN_POSITION: begin
        add_load  = 1'b1;
        add_a     = {sum[15:0], 32'd0};
        add_b     = ~product[55:8];
        add_carry = 1'b1;
        step_next = ALIGN_ADD;
      end

      ALIGN_ADD: begin
        step_next = ALIGN_WRITE;
      end

      ALIGN_WRITE: begin
        align_fire = 1'b1;
        if (last_stream) begin
          stream_next = 3'd0;
          step_next   = MAIN_SCAN;
        end else begin
          stream_next = stream + 3'd1;
          step_next   = ALIGN_SCAN;
        end
      end

      // Word output, loop update and ratio, in stream order
      MAIN_SCAN: begin
        if (align_due[stream]) begin
          nco_fire      = 1'b1;
          multiply_load = 1'b1;
          multiply_a    = {1'b0, stream_word};
          multiply_b    = {3'd0, period_held};
          step_next     = RATIO_MULTIPLY_1;
        end else if (update_due[stream] && loop_enable_held[stream]) begin
          multiply_load = 1'b1;
          multiply_a    = {16'd0, stream_offset};
          multiply_b    = stream_sample_period;
          add_load      = 1'b1;
          add_a         = {16'd0, tick_time_held};
          add_b         = {16'd0, ~stream_packet_time};
          add_carry     = 1'b1;
          step_next     = LOOP_DIFFERENCE;
        end else begin
          multiply_load = 1'b1;
          multiply_a    = {1'b0, stream_word};
          multiply_b    = {3'd0, period_held};
          step_next     = RATIO_MULTIPLY_1;
        end
      end

      LOOP_DIFFERENCE: begin
        step_next = LOOP_MULTIPLY;
      end

      LOOP_MULTIPLY: begin
        step_next = LOOP_OFFSET;
      end

      // (t_tick - T_p) as signed 32 bits, less (Q x N) >> 16
      LOOP_OFFSET: begin
        add_load  = 1'b1;
        add_a     = {{16{sum[31]}}, sum[31:0]};
        add_b     = ~{32'd0, product[31:16]};
        add_carry = 1'b1;
        step_next = LOOP_ADD_1;
      end

      LOOP_ADD_1: begin
        step_next = LOOP_ERROR;
      end

      LOOP_ERROR: begin
        multiply_load = 1'b1;
        multiply_a    = {error_value[31], error_value};
        multiply_b    = {11'd0, loop_ki_held};
        step_next     = LOOP_PROPORTIONAL;
      end

      LOOP_PROPORTIONAL: begin
        multiply_load = 1'b1;
        multiply_a    = {error[31], error};
        multiply_b    = {11'd0, loop_kp_held};
        step_next     = LOOP_MULTIPLY_2;
      end

      LOOP_MULTIPLY_2: begin
        step_next = LOOP_INTEGRATE;
      end

      // I + ((e x KI) >>> 16); the product of KP arrives one cycle later
      LOOP_INTEGRATE: begin
        add_load  = 1'b1;
        add_a     = {16'd0, stream_integrator};
        add_b     = {{16{product[47]}}, product[47:16]};
        step_next = LOOP_ADD_2;
      end

      LOOP_ADD_2: begin
        step_next = LOOP_INTEGRATOR;
      end

      // I + ((e x KP) >>> 16) with the clamped new I
      LOOP_INTEGRATOR: begin
        add_load  = 1'b1;
        add_a     = {16'd0, clamp_value};
        add_b     = {{16{product[47]}}, product[47:16]};
        step_next = LOOP_ADD_3;
      end

      LOOP_ADD_3: begin
        step_next = LOOP_WORD;
      end

      LOOP_WORD: begin
        loop_fire     = 1'b1;
        nco_fire      = 1'b1;
        nco_value     = clamp_value;
        multiply_load = 1'b1;
        multiply_a    = {1'b0, clamp_value};
        multiply_b    = {3'd0, period_held};
        step_next     = RATIO_MULTIPLY_1;
      end

      RATIO_MULTIPLY_1: begin
        step_next = RATIO_MULTIPLY_2;
      end

      RATIO_MULTIPLY_2: begin
        step_next = RATIO_WRITE;
      end

      RATIO_WRITE: begin
        ratio_fire = 1'b1;
        if (last_stream) begin
          stream_next = 3'd0;
          step_next   = IDLE;
        end else begin
          stream_next = stream + 3'd1;
          step_next   = MAIN_SCAN;
        end
      end

      default: begin
        step_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step   <= IDLE;
      stream <= 3'd0;
    end else begin
      step   <= step_next;
      stream <= stream_next;
    end
  end

  // Loop registers
  always_ff @(posedge clk) begin
    if (step == LOOP_ERROR) begin
      error <= error_value;
    end
    if (step == LOOP_INTEGRATOR) begin
      integrator_new <= clamp_value;
    end
  end

  // -----------------------------------------------------------------
  // Outputs
  // -----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stream <= 3'd0;
      align_write  <= 1'b0;
      loop_write   <= 1'b0;
      ratio_write  <= 1'b0;
    end else begin
      write_stream <= stream;
      align_write  <= align_fire;
      loop_write   <= loop_fire;
      ratio_write  <= ratio_fire;
    end
  end

  // The NCO word takes two register stages. The stream select sits with
  // the stream state, while the port registers stand by the east edge
  // for the clock generator's output delay; in between, the word has a
  // cycle of its own to cross the die (one stage was 0.10 ns short at
  // the slow corner after routing).
  logic        nco_fire_q;
  logic [2:0]  nco_stream_q;
  logic [31:0] nco_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_fire_q <= 1'b0;
    end else begin
      nco_fire_q <= nco_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (nco_fire) begin
      nco_stream_q <= stream;
      nco_value_q  <= nco_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_valid  <= 1'b0;
      nco_stream <= 3'd0;
      nco_word   <= 32'd0;
    end else begin
      nco_valid <= nco_fire_q;
      if (nco_fire_q) begin
        nco_stream <= nco_stream_q;
        nco_word   <= nco_value_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align_fire) begin
      write_data <= {16'd0, sum};
    end else if (loop_fire) begin
      write_data <= {clamp_value, integrator_new};
    end else if (ratio_fire) begin
      write_data <= {32'd0, ratio_value};
    end
  end

  // The pass must end before the next tick can be accepted.
  always_ff @(posedge clk) begin
    if (tick) begin
      assert (step == IDLE);
    end
  end

endmodule
