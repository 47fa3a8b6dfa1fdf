// Beam fit and report packing of the PMI engine.
// The command side walks the eigenvector store and drives the lanes with the conjugated beam
// elements, first over all beams of all groups on the wideband matrix (selection), then over the
// four selected beams on the wideband matrix and on every subband (coefficients). The result side
// rounds each lane result, runs it through one shared multiplier pipeline, one coefficient every
// three cycles, and packs the fields into the report words for the egress.
module pmi_beam_fit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   stall,
  input  logic                   scan_en,

  input  logic                   start,
  input  logic                   rank2,
  input  logic [4:0]             num_subbands,
  input  logic [15:0]            report_number,
  output logic                   done,

  output logic                   eig_ce,
  output logic [9:0]             eig_addr,

  output logic                   cmd_valid,
  output logic                   cmd_first,
  output logic                   cmd_last,
  output logic                   cmd_half,
  output logic [LANES-1:0][11:0] own_re,
  output logic [LANES-1:0][11:0] own_im,

  input  logic                   res_valid,
  input  logic [LANES-1:0][33:0] res_re,
  input  logic [LANES-1:0][33:0] res_im,

  output logic                   push,
  output logic [63:0]            push_data,
  output logic                   push_last,
  output logic                   producing
);

  import pmi_pkg::*;

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SLICES = 16 / LANES;
  localparam int COEF_SLICES = 4 / LANES;

  typedef enum logic [1:0] {
    SELECT    = 2'd0,
    FIND      = 2'd1,
    AMPLITUDE = 2'd2,
    SUBBAND   = 2'd3
  } pass_t;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    SELECT_WAIT,
    FIND_WAIT,
    TAIL
  } state_t;

  // One accumulation as seen by the result side
  typedef struct packed {
    pass_t      pass;
    logic       layer;
    logic       pol;
    logic [2:0] slice;
    logic       first;
    logic       last;
    logic       finish;
    logic       final_word;
  } batch_t;

  // One coefficient in the multiplier pipeline
  typedef struct packed {
    logic       valid;
    pass_t      pass;
    logic [1:0] slot;
    logic [3:0] index;
    logic       layer;
    logic       first;
    logic       last;
    logic       finish;
    logic       final_word;
  } item_t;

  // The same from stage 3 on, where first and last are no longer needed
  typedef struct packed {
    logic       valid;
    pass_t      pass;
    logic [1:0] slot;
    logic [3:0] index;
    logic       layer;
    logic       finish;
    logic       final_word;
  } late_t;

  localparam logic [1:0] SLOT_POWER = 2'd0;
  localparam logic [1:0] SLOT_REAL = 2'd1;
  localparam logic [1:0] SLOT_IMAG = 2'd2;

  logic gclk;
  logic active;

  // Selection and wideband results shared by both sides
  logic [3:0][3:0]  best_beams;
  logic [3:0]       best_group;
  logic             selected;
  logic [1:0][2:0]  strongest;
  logic [1:0][35:0] strongest_power;
  logic             found;
  logic [1:0][7:0][2:0] k1;
  logic [1:0][7:0][3:0] subband_fields;

  pmi_clock_gate u_gate (
    .clk         (clk),
    .enable      (~stall & (active | start | ~rst_n)),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      producing <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      if (start) begin
        producing <= 1'b1;
      end else if (push && push_last) begin
        producing <= 1'b0;
      end
      done <= push & push_last;
    end
  end

  // Command side

  state_t     state;
  pass_t      pass;
  logic [3:0] element;
  logic       pol;
  logic       pol_second;
  logic [2:0] slice;
  logic       slice_second;
  logic       layer;
  logic [3:0] group;
  logic [4:0] matrix;

  state_t     state_next;
  pass_t      pass_next;
  logic       valid_next;
  logic [3:0] element_next;
  logic       pol_next;
  logic       pol_second_next;
  logic [2:0] slice_next;
  logic       slice_second_next;
  logic       layer_next;
  logic [3:0] group_next;
  logic [4:0] matrix_next;

  logic       last_layer;
  logic       last_slice;
  logic       layer_done;
  logic       coef_slice_done;

  logic [LANES-1:0][4:0] phase;
  logic [LANES-1:0][4:0] phase_step;
  logic [LANES-1:0][11:0] own_re_next;
  logic [LANES-1:0][11:0] own_im_next;

  batch_t     pending;
  logic       pending_full;
  batch_t     batch_tag;

  assign last_layer = layer == rank2;
  assign last_slice = slice == 3'(SLICES - 1);
  assign coef_slice_done = (COEF_SLICES == 1) | slice_second;
  assign layer_done = coef_slice_done & pol_second;

  // Start polarization and slice of a layer: the subband pass begins with the batch holding
  // the strongest coefficient, so its value is known before the others are quantized.
  function automatic logic first_pol(input pass_t p, input logic strongest_pol);
    return (p == SUBBAND) & strongest_pol;
  endfunction

  function automatic logic [2:0] first_slice(input pass_t p, input logic strongest_slice);
    return {2'b00, (p == SUBBAND) & (COEF_SLICES == 2) & strongest_slice};
  endfunction

  always_comb begin
    state_next = state;
    pass_next = pass;
    valid_next = cmd_valid;
    element_next = element;
    pol_next = pol;
    pol_second_next = pol_second;
    slice_next = slice;
    slice_second_next = slice_second;
    layer_next = layer;
    group_next = group;
    matrix_next = matrix;

    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUN;
          pass_next = SELECT;
          valid_next = 1'b1;
          element_next = '0;
          pol_next = 1'b0;
          pol_second_next = 1'b0;
          slice_next = '0;
          slice_second_next = 1'b0;
          layer_next = 1'b0;
          group_next = '0;
          matrix_next = 5'(WIDEBAND_MATRIX);
        end
      end

      RUN: begin
        element_next = element + 1'b1;
        if (element == 4'd15) begin
          if (pass == SELECT) begin
            // group, slice, layer, polarization
            pol_next = ~pol;
            if (pol) begin
              layer_next = ~last_layer;
              if (last_layer) begin
                slice_next = last_slice ? 3'd0 : slice + 1'b1;
                if (last_slice) begin
                  group_next = group + 1'b1;
                  if (group == 4'd15) begin
                    state_next = SELECT_WAIT;
                    valid_next = 1'b0;
                  end
                end
              end
            end
          end else begin
            // matrix, layer, polarization, slice
            if (!coef_slice_done) begin
              slice_next = {2'b00, ~slice[0]};
              slice_second_next = 1'b1;
            end else begin
              slice_second_next = 1'b0;
              slice_next = first_slice(pass, strongest[layer][1]);
              if (!pol_second) begin
                pol_next = ~pol;
                pol_second_next = 1'b1;
              end else begin
                pol_second_next = 1'b0;
                if (!last_layer) begin
                  layer_next = 1'b1;
                  pol_next = first_pol(pass, strongest[1][2]);
                  slice_next = first_slice(pass, strongest[1][1]);
                end else begin
                  layer_next = 1'b0;
                  pol_next = 1'b0;
                  slice_next = '0;
                  case (pass)
                    FIND: begin
                      pass_next = AMPLITUDE;
                    end
                    AMPLITUDE: begin
                      pass_next = SUBBAND;
                      matrix_next = '0;
                      pol_next = first_pol(SUBBAND, strongest[0][2]);
                      slice_next = first_slice(SUBBAND, strongest[0][1]);
                      if (!found) begin
                        state_next = FIND_WAIT;
                        valid_next = 1'b0;
                      end
                    end
                    default: begin
                      matrix_next = matrix + 1'b1;
                      pol_next = first_pol(SUBBAND, strongest[0][2]);
                      slice_next = first_slice(SUBBAND, strongest[0][1]);
                      if (matrix == num_subbands - 1'b1) begin
                        state_next = TAIL;
                        valid_next = 1'b0;
                      end
                    end
                  endcase
                end
              end
            end
          end
        end
      end

      SELECT_WAIT: begin
        if (selected) begin
          state_next = RUN;
          pass_next = FIND;
          valid_next = 1'b1;
          element_next = '0;
        end
      end

      FIND_WAIT: begin
        if (found) begin
          state_next = RUN;
          valid_next = 1'b1;
          element_next = '0;
          pol_next = first_pol(SUBBAND, strongest[0][2]);
          slice_next = first_slice(SUBBAND, strongest[0][1]);
        end
      end

      default: begin
        if (done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
      cmd_first <= 1'b0;
      cmd_last <= 1'b0;
    end else begin
      state <= state_next;
      cmd_valid <= valid_next;
      cmd_first <= valid_next & (element_next == 4'd0);
      cmd_last <= valid_next & (element_next == 4'd15);
    end
  end

  always_ff @(posedge gclk) begin
    pass <= pass_next;
    element <= element_next;
    pol <= pol_next;
    pol_second <= pol_second_next;
    slice <= slice_next;
    slice_second <= slice_second_next;
    layer <= layer_next;
    group <= group_next;
    matrix <= matrix_next;
  end

  assign eig_ce = cmd_valid;
  assign eig_addr = {matrix, layer, pol, element[3:1]};
  assign cmd_half = element[0];

  // Beam phases
  // The phase of element e = 2 n1 + n2 is l n1 + 4 m n2 (mod 32), so it advances by 4 m on odd
  // elements and by l - 4 m on even ones, and each accumulation starts from 0.
  for (genvar k = 0; k < LANES; k++) begin : g_phase
    logic [3:0] beam;
    logic [3:0] beam_group;
    logic [4:0] step_l;
    logic [4:0] step_m;

    assign beam = (pass == SELECT) ? 4'(LANES * slice + k) : best_beams[2'(LANES * slice[0] + k)];
    assign beam_group = (pass == SELECT) ? group : best_group;
    assign step_l = {beam[3:1], beam_group[3:2]};
    assign step_m = {beam[0], beam_group[1:0], 2'b00};
    assign phase_step[k] = element[0] ? step_l - step_m : step_m;

    pmi_cos_table u_cos (
      .phase   (phase[k]),
      .conj_re (own_re_next[k]),
      .conj_im (own_im_next[k])
    );
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < LANES; k++) begin
      if (valid_next && element_next != 4'd0) begin
        phase[k] <= phase[k] + phase_step[k];
      end else begin
        phase[k] <= '0;
      end
    end
    own_re <= own_re_next;
    own_im <= own_im_next;
  end

  // Batch tag, handed to the result side with the last command of each accumulation
  always_comb begin
    batch_tag.pass = pass;
    batch_tag.layer = layer;
    batch_tag.pol = pol;
    batch_tag.slice = slice;
    batch_tag.last = 1'b0;
    batch_tag.final_word = 1'b0;
    if (pass == SELECT) begin
      batch_tag.first = ~layer & ~pol;
      batch_tag.last = last_layer & pol;
      batch_tag.finish = last_layer & pol & last_slice;
      batch_tag.final_word = last_layer & pol & last_slice & (group == 4'd15);
    end else begin
      batch_tag.first = ~pol_second & ~slice_second;
      batch_tag.finish = last_layer & layer_done;
      batch_tag.final_word = (pass == SUBBAND) & last_layer & layer_done & (matrix == num_subbands - 1'b1);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_full <= 1'b0;
    end else if (cmd_valid && cmd_last) begin
      pending_full <= 1'b1;
    end else if (res_valid) begin
      pending_full <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (cmd_valid && cmd_last) begin
      pending <= batch_tag;
    end
  end

  // Only one accumulation can wait for its result as long as LANE_LATENCY stays below 16.
  latency_fits : assert property (@(posedge clk) LANE_LATENCY < 16);
  one_pending : assert property (@(posedge clk) disable iff (!rst_n)
    !stall && cmd_valid && cmd_last |-> !pending_full || res_valid);
  result_expected : assert property (@(posedge clk) disable iff (!rst_n)
    !stall && res_valid |-> pending_full);

  // Result side

  // rnd(x, 10) from bits 33:9 of the result
  function automatic logic signed [17:0] round_result(input logic signed [24:0] x);
    logic signed [24:0] scaled;
    scaled = {x[24], x[24:1]} + {24'd0, x[0]};
    if (scaled > 25'sd131071) begin
      return 18'sd131071;
    end else if (scaled < -25'sd131072) begin
      return -18'sd131072;
    end
    return scaled[17:0];
  endfunction

  logic [LANES-1:0][17:0] w_re;
  logic [LANES-1:0][17:0] w_im;
  batch_t                 batch;
  logic                   serial_busy;
  logic [LANE_BITS-1:0]   serial_lane;
  logic [1:0]             serial_slot;
  logic [LANE_BITS-1:0]   lane;
  logic [LANE_BITS-1:0]   start_lane;
  logic                   last_item;
  logic [17:0]            strongest_re;
  logic [17:0]            strongest_im;

  always_ff @(posedge gclk) begin
    if (res_valid) begin
      for (int k = 0; k < LANES; k++) begin
        w_re[k] <= round_result(res_re[k][33:9]);
        w_im[k] <= round_result(res_im[k][33:9]);
      end
      batch <= pending;
    end
  end

  // Serializer: lane after lane, in slots power, real part and imaginary part of w conj(w*)
  assign start_lane = (batch.pass == SUBBAND) ? LANE_BITS'(strongest[batch.layer]) : '0;
  assign lane = serial_lane + start_lane;
  assign last_item = (serial_lane == LANE_BITS'(LANES - 1))
                   & (serial_slot == ((batch.pass == SUBBAND) ? SLOT_IMAG : SLOT_POWER));

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      serial_busy <= 1'b0;
      serial_lane <= '0;
      serial_slot <= SLOT_POWER;
    end else if (res_valid) begin
      serial_busy <= 1'b1;
      serial_lane <= '0;
      serial_slot <= SLOT_POWER;
    end else if (serial_busy) begin
      if (serial_slot == SLOT_IMAG) begin
        serial_slot <= SLOT_POWER;
        serial_lane <= serial_lane + 1'b1;
        if (serial_lane == LANE_BITS'(LANES - 1)) begin
          serial_busy <= 1'b0;
        end
      end else begin
        serial_slot <= serial_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (serial_busy && serial_slot == SLOT_POWER && serial_lane == '0 && batch.pass == SUBBAND && batch.first) begin
      strongest_re <= w_re[lane];
      strongest_im <= w_im[lane];
    end
  end

  // Stage 0: multiplier operands
  item_t       item0;
  logic [17:0] operand_a1;
  logic [17:0] operand_b1;
  logic [17:0] operand_a2;
  logic [17:0] operand_b2;
  logic        operand_subtract;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      item0.valid <= 1'b0;
    end else begin
      item0.valid <= serial_busy & ((serial_slot == SLOT_POWER) | (batch.pass == SUBBAND));
    end
  end

  always_ff @(posedge gclk) begin
    item0.pass <= batch.pass;
    item0.slot <= serial_slot;
    item0.layer <= batch.layer;
    item0.last <= batch.last;
    if (batch.pass == SELECT) begin
      item0.index <= 4'(LANES * batch.slice) + 4'(lane);
      item0.first <= batch.first;
    end else begin
      item0.index <= {1'b0, batch.pol, 2'(LANES * batch.slice[0]) + 2'(lane)};
      item0.first <= batch.first & (serial_lane == '0);
    end
    item0.finish <= batch.finish & last_item;
    item0.final_word <= batch.final_word & last_item;

    case (serial_slot)
      SLOT_POWER: begin
        operand_a1 <= w_re[lane];
        operand_b1 <= w_re[lane];
        operand_a2 <= w_im[lane];
        operand_b2 <= w_im[lane];
        operand_subtract <= 1'b0;
      end
      SLOT_REAL: begin
        operand_a1 <= w_re[lane];
        operand_b1 <= strongest_re;
        operand_a2 <= w_im[lane];
        operand_b2 <= strongest_im;
        operand_subtract <= 1'b0;
      end
      default: begin
        operand_a1 <= w_im[lane];
        operand_b1 <= strongest_re;
        operand_a2 <= w_re[lane];
        operand_b2 <= strongest_im;
        operand_subtract <= 1'b1;
      end
    endcase
  end

  // Stages 1 and 2: products
  item_t              item1;
  item_t              item2;
  logic signed [36:0] value;

  pmi_beam_product u_product (
    .clk      (gclk),
    .a1       (operand_a1),
    .b1       (operand_b1),
    .a2       (operand_a2),
    .b2       (operand_b2),
    .subtract (operand_subtract),
    .result   (value)
  );

  // Stage 2: power, accumulation, strongest coefficient
  logic [35:0]            power;
  logic [LANES-1:0][37:0] beam_power;
  logic [37:0]            beam_sum;
  logic [36:0]            real_hold;
  logic [LANE_BITS-1:0]   item_lane;
  late_t                  item3;

  logic                   insert;
  logic [37:0]            insert_power;
  logic [3:0]             insert_beam;
  logic                   insert_end;
  logic                   insert_final;

  logic                   find_above;
  logic [35:0]            find_power;
  logic [40:0]            scaled_low;
  logic [38:0]            scaled_high;
  logic [35:0]            mag_re;
  logic [35:0]            mag_im;
  logic                   neg_re;
  logic                   neg_im;

  function automatic logic [35:0] magnitude(input logic [36:0] x);
    return x[36] ? 36'(-x) : x[35:0];
  endfunction

  assign power = value[35:0];
  assign item_lane = item2.index[LANE_BITS-1:0];
  assign beam_sum = (item2.first ? 38'd0 : beam_power[item_lane]) + 38'(power);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      item1.valid <= 1'b0;
      item2.valid <= 1'b0;
      item3.valid <= 1'b0;
    end else begin
      item1.valid <= item0.valid;
      item2.valid <= item1.valid;
      item3.valid <= item2.valid;
    end
  end

  always_ff @(posedge gclk) begin
    item1[$bits(item_t)-2:0] <= item0[$bits(item_t)-2:0];
    item2[$bits(item_t)-2:0] <= item1[$bits(item_t)-2:0];
    item3.pass <= item2.pass;
    item3.slot <= item2.slot;
    item3.index <= item2.index;
    item3.layer <= item2.layer;
    item3.finish <= item2.finish;
    item3.final_word <= item2.final_word;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      insert <= 1'b0;
    end else begin
      insert <= item2.valid & (item2.pass == SELECT) & item2.last;
    end
  end

  always_ff @(posedge gclk) begin
    if (item2.valid && item2.pass == SELECT) begin
      beam_power[item_lane] <= beam_sum;
    end
    insert_power <= beam_sum;
    insert_beam <= item2.index;
    insert_end <= item2.finish;
    insert_final <= item2.final_word;

    find_above <= item2.first | (power > strongest_power[item2.layer]);
    find_power <= power;

    scaled_low <= 41'(power) + (41'(power) << 2) + (41'(power) << 4);
    scaled_high <= 39'(power) + (39'(power) << 2);

    if (item2.slot == SLOT_REAL) begin
      real_hold <= value;
    end
    mag_re <= magnitude(real_hold);
    mag_im <= magnitude(value);
    neg_re <= real_hold[36];
    neg_im <= value[36];
  end

  pmi_beam_select u_select (
    .clk           (gclk),
    .rst_n         (rst_n),
    .clear         (start),
    .insert        (insert),
    .insert_power  (insert_power),
    .insert_beam   (insert_beam),
    .group_end     (insert_end),
    .selection_end (insert_final),
    .best_beams    (best_beams),
    .best_group    (best_group),
    .selected      (selected)
  );

  // Strongest power of the wideband matrix, per layer, and of the current subband layer
  logic [35:0] reference_power;

  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      strongest <= '0;
      found <= 1'b0;
    end else if (item3.valid && item3.pass == FIND) begin
      if (find_above) begin
        strongest[item3.layer] <= item3.index[2:0];
      end
      if (item3.finish) begin
        found <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (item3.valid && item3.pass == FIND && find_above) begin
      strongest_power[item3.layer] <= find_power;
    end
    if (item2.valid && item2.pass == SUBBAND && item2.slot == SLOT_POWER && item2.first) begin
      reference_power <= power;
    end
  end

  // Stage 3: 181 |w|^2 and the octant products
  // The octant tests b 2^16 <= a T and a 2^16 <= b T are folded into the products as
  // a T - b 2^16 and b T - a 2^16, so stage 4 leaves only their signs. T = 2 (1 + 4 + 256)
  // + 2^11 (1 + 4 + 8), and the two parts are kept without their zero low bits.
  late_t              item4;
  logic [43:0]        scaled;
  logic [44:0]        tilt_re_low;
  logic signed [41:0] tilt_re_high;
  logic [44:0]        tilt_im_low;
  logic signed [41:0] tilt_im_high;
  logic               neg_re4;
  logic               neg_im4;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      item4.valid <= 1'b0;
    end else begin
      item4.valid <= item3.valid;
    end
  end

  always_ff @(posedge gclk) begin
    item4[$bits(late_t)-2:0] <= item3[$bits(late_t)-2:0];
    scaled <= 44'(scaled_low) + (44'(scaled_high) << 5);
    tilt_re_low <= 45'(mag_re) + (45'(mag_re) << 2) + (45'(mag_re) << 8);
    tilt_re_high <= 42'(mag_re) + (42'(mag_re) << 2) + (42'(mag_re) << 3) - (42'(mag_im) << 5);
    tilt_im_low <= 45'(mag_im) + (45'(mag_im) << 2) + (45'(mag_im) << 8);
    tilt_im_high <= 42'(mag_im) + (42'(mag_im) << 2) + (42'(mag_im) << 3) - (42'(mag_re) << 5);
    neg_re4 <= neg_re;
    neg_im4 <= neg_im;
  end

  // Stage 4: amplitude compares and octant signs
  late_t              item5;
  logic [35:0]        reference;
  logic [7:1]         at_least;
  logic               near_real;
  logic               near_imag;
  logic               neg_re5;
  logic               neg_im5;

  assign reference = (item4.pass == AMPLITUDE) ? strongest_power[item4.layer] : reference_power;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      item5.valid <= 1'b0;
    end else begin
      item5.valid <= item4.valid;
    end
  end

  always_ff @(posedge gclk) begin
    item5[$bits(late_t)-2:0] <= item4[$bits(late_t)-2:0];
    for (int j = 1; j < 8; j++) begin
      at_least[j] <= scaled >= (44'(reference) << j);
    end
    near_real <= (53'(tilt_re_high) <<< 11) + $signed({7'd0, tilt_re_low, 1'b0}) >= 0;
    near_imag <= (53'(tilt_im_high) <<< 11) + $signed({7'd0, tilt_im_low, 1'b0}) >= 0;
    neg_re5 <= neg_re4;
    neg_im5 <= neg_im4;
  end

  // Stage 5: k1, k2 and the phase index
  logic [2:0] amplitude;
  logic [2:0] item_k1;
  logic [7:0] k2_select;
  logic [2:0] octant;

  always_comb begin
    amplitude = 3'd0;
    for (int j = 1; j < 8; j++) begin
      if (at_least[j]) begin
        amplitude = 3'(j);
      end
    end
  end

  // k1 = 0 reads the zero below at_least, so such a coefficient reports k2 = 0.
  assign item_k1 = k1[item5.layer][item5.index[2:0]];
  assign k2_select = {at_least, 1'b0};

  always_comb begin
    if (near_real) begin
      octant = neg_re5 ? 3'd4 : 3'd0;
    end else if (near_imag) begin
      octant = neg_im5 ? 3'd6 : 3'd2;
    end else begin
      case ({neg_re5, neg_im5})
        2'b00: octant = 3'd1;
        2'b10: octant = 3'd3;
        2'b11: octant = 3'd5;
        default: octant = 3'd7;
      endcase
    end
  end

  // Report fields
  always_ff @(posedge gclk) begin
    if (!rst_n || start) begin
      k1 <= '0;
      subband_fields <= '0;
    end else if (item5.valid) begin
      if (item5.pass == AMPLITUDE) begin
        k1[item5.layer][item5.index[2:0]] <= amplitude;
      end
      if (item5.pass == SUBBAND && item5.slot == SLOT_POWER) begin
        subband_fields[item5.layer][item5.index[2:0]][0] <= k2_select[item_k1];
      end
      if (item5.pass == SUBBAND && item5.slot == SLOT_IMAG) begin
        subband_fields[item5.layer][item5.index[2:0]][3:1] <= (item_k1 != 3'd0) ? octant : 3'd0;
      end
    end
  end

  // Report words
  pass_t push_pass;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_last <= 1'b0;
    end else begin
      push <= item5.valid & item5.finish & (item5.pass != SELECT);
      push_last <= item5.valid & item5.final_word & (item5.pass == SUBBAND);
    end
  end

  always_ff @(posedge gclk) begin
    push_pass <= item5.pass;
  end

  always_comb begin
    case (push_pass)
      FIND: begin
        push_data = {16'd0, report_number, strongest[1], strongest[0], num_subbands, rank2,
                     best_beams[3], best_beams[2], best_beams[1], best_beams[0],
                     best_group[1:0], best_group[3:2]};
      end
      AMPLITUDE: begin
        push_data = {16'd0, k1[1], k1[0]};
      end
      default: begin
        push_data = subband_fields;
      end
    endcase
  end

endmodule
