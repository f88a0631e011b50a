// Unit testbench of the drift tracker against a reference model of its loop
`timescale 1ns/1ps

module tracker_tb;

  localparam real PERIOD = 8.695;
  localparam logic [31:0] D_MIN = 32'h0040_0000;
  localparam logic [31:0] D_MAX = 32'hFFBF_FFFF;
  localparam int STAGES = 31;
  localparam int SEGMENTS = 100;
  localparam int REPORTED = 5;

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // Unit under test
  logic               rst_n = 1'b0;
  logic [11:0]        ec_err = '0;
  logic               ec_err_valid = 1'b0;
  logic signed [16:0] slope = '0;
  logic               slope_valid = 1'b0;
  logic               track = 1'b0;
  logic               hold = 1'b0;
  logic               pol_ovr = 1'b0;
  logic               pol = 1'b0;
  logic [4:0]         kp = 5'd12;
  logic [4:0]         ki = 5'd20;
  logic [4:0]         lat = '0;
  logic               align_load = 1'b0;
  logic [11:0]        align_int = '0;
  logic               align_neg = 1'b0;
  logic               sw_write = 1'b0;
  logic [31:0]        sw_value = '0;
  logic [31:0]        delay;
  logic [31:0]        integ;
  logic               clamp_hit;
  logic               sw_clamped;
  logic               pol_neg;

  drift_tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ec_err       (ec_err),
    .ec_err_valid (ec_err_valid),
    .slope        (slope),
    .slope_valid  (slope_valid),
    .track        (track),
    .hold         (hold),
    .pol_ovr      (pol_ovr),
    .pol          (pol),
    .kp           (kp),
    .ki           (ki),
    .lat          (lat),
    .align_load   (align_load),
    .align_int    (align_int),
    .align_neg    (align_neg),
    .sw_write     (sw_write),
    .sw_value     (sw_value),
    .delay        (delay),
    .integ        (integ),
    .clamp_hit    (clamp_hit),
    .sw_clamped   (sw_clamped),
    .pol_neg      (pol_neg)
  );

  function automatic longint clamp_delay(longint value);
    if (value < longint'(D_MIN)) return longint'(D_MIN);
    if (value > longint'(D_MAX)) return longint'(D_MAX);
    return value;
  endfunction

  // phi >>> shift rounded to nearest, halves up
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  localparam longint INTEG_MAX = (longint'(1) <<< 47) - 1;
  localparam longint INTEG_MIN = -(longint'(1) <<< 47);

  function automatic longint saturate(longint value);
    if (value > INTEG_MAX) return INTEG_MAX;
    if (value < INTEG_MIN) return INTEG_MIN;
    return value;
  endfunction

  // Reference model
  // Stage j of the line holds the slope for the product j edges from now, with its valid bit and the edge that
  // sampled it. Each edge moves the line down one stage and puts the new slope in at stage 31 and at stage LAT.
  // The error sampled at edge u meets stage 1 (the slope input for LAT 0) at edge u + 1. That is the slope
  // sampled at edge u + 1 - LAT, which the interpolator's register loaded one edge before from the reference of
  // edge u - 2 - LAT.
  longint model_slope [1:STAGES];
  bit     model_valid [1:STAGES];
  int     model_sampled [1:STAGES];
  longint model_error = 0;
  bit     model_error_valid = 1'b0;
  longint model_product = 0;
  bit     model_product_valid = 1'b0;
  int     model_product_lat = 0;
  int     model_product_pairing = 0;
  longint model_delay = longint'(D_MIN);
  longint model_integ = 0;
  bit     model_latched_neg = 1'b0;
  bit     model_clamp_hit = 1'b0;
  bit     model_sw_clamped = 1'b0;
  int     model_edge = -1;

  initial begin
    for (int stage = 1; stage <= STAGES; stage++) begin
      model_slope[stage] = 0;
      model_valid[stage] = 1'b0;
      model_sampled[stage] = -1;
    end
  end

  // Pairing after a LAT change, as the specification states it, checks the model's line. Reset counts as a
  // change, and a change within 32 edges of the one before is not checked.
  int  last_lat = 0;
  int  change_edge = 0;
  int  change_from = 0;
  int  change_to = 0;
  bit  change_clean = 1'b0;
  int  paired_count [64];
  int  pairing_checks = 0;
  int  transition_checks = 0;
  int  unpaired_checks = 0;

  // 0 for the pairing of the current LAT, 1 for the old one, 2 for the slope of 31 edges earlier
  function automatic int pairing_kind(int product_edge);
    int offset;
    int shorter;
    offset = product_edge - change_edge;
    if (offset >= 32 || !change_clean) return 0;
    shorter = change_from < change_to ? change_from : change_to;
    if (offset < shorter) return 1;
    if (change_to > change_from && offset < change_to) return 2;
    return 0;
  endfunction

  function automatic int expected_age(int product_edge);
    case (pairing_kind(product_edge))
      1: return change_from;
      2: return STAGES;
      default: return last_lat;
    endcase
  endfunction

  function automatic bit expected_unpaired(int slope_edge);
    return change_to < change_from && slope_edge >= change_edge - (change_from - change_to) &&
      slope_edge < change_edge;
  endfunction

  // Coverage
  int updates = 0;
  int clamps_low = 0;
  int clamps_high = 0;
  int saturations_high = 0;
  int saturations_low = 0;
  int held = 0;
  int idle = 0;
  int refused = 0;
  int refused_tracking = 0;
  int slope_gap = 0;
  int long_gaps = 0;
  int long_gap_updates = 0;
  int edges_since_gap = 64;
  int raises = 0;
  int lowerings = 0;
  int aged_updates = 0;
  int early_updates = 0;
  int writes = 0;
  int writes_low = 0;
  int writes_high = 0;
  int writes_over_update = 0;
  int aligns = 0;
  int aligns_clamped = 0;
  int ties [3][2];
  int ki_updates [3];
  int lat_updates [32];
  int polarity_updates [2][2];

  // Model step at each edge, on the inputs as the edge samples them
  always @(posedge clk) begin
    if (rst_n) begin
      int k;
      bit negative;
      bit update;
      longint phi;
      longint sum;
      longint paired_slope;
      bit paired_valid;
      int paired_edge;
      k = ++model_edge;

      // LAT changes
      if (k > 0 && int'(lat) != last_lat) begin
        change_clean = k - change_edge >= 32;
        change_from = last_lat;
        change_to = lat;
        change_edge = k;
        if (ec_err_valid && model_error_valid && change_clean) begin
          if (change_to > change_from) raises++;
          else lowerings++;
        end
      end
      last_lat = lat;

      // Loop update of the product made at the edge before
      negative = pol_ovr ? pol : model_latched_neg;
      update = model_product_valid && track && !hold;
      model_clamp_hit = 1'b0;
      model_sw_clamped = 1'b0;
      if (align_load && (track || sw_write)) begin
        $fatal(1, "tracker unit: the bench loaded ALIGN with TRACK or a software write at edge %0d", k);
      end
      if (update) begin
        phi = negative ? model_product : -model_product;
        updates++;
        lat_updates[model_product_lat]++;
        polarity_updates[pol_ovr][negative]++;
        if (edges_since_gap < 40) long_gap_updates++;
        if (model_product_pairing == 1) early_updates++;
        if (model_product_pairing == 2) aged_updates++;
        if (sw_write) writes_over_update++;
        if (!sw_write && kp > 0 && (phi & ((longint'(1) << kp) - 1)) == (longint'(1) << (kp - 1))) ties[0][negative]++;
        if (!sw_write && ki > 0 && ((phi <<< 16) & ((longint'(1) << ki) - 1)) == (longint'(1) << (ki - 1))) begin
          ties[1][negative]++;
        end
        if (!sw_write) ki_updates[ki < 16 ? 0 : ki == 16 ? 1 : 2]++;
      end
      if (sw_write) begin
        model_delay = clamp_delay(longint'(sw_value));
        model_sw_clamped = model_delay != longint'(sw_value);
        writes++;
        if (longint'(sw_value) < longint'(D_MIN)) writes_low++;
        if (longint'(sw_value) > longint'(D_MAX)) writes_high++;
      end else if (align_load) begin
        model_delay = clamp_delay(longint'(align_int) <<< 20);
        aligns++;
        if (model_delay != longint'(align_int) <<< 20) aligns_clamped++;
      end else if (update) begin
        sum = model_delay + round_shift(phi, kp) + round_shift(model_integ, 16);
        model_delay = clamp_delay(sum);
        if ((model_integ & 64'hFFFF) == 64'h8000) ties[2][model_integ < 0]++;
        model_clamp_hit = model_delay != sum;
        if (sum < longint'(D_MIN)) clamps_low++;
        if (sum > longint'(D_MAX)) clamps_high++;
      end
      if (align_load) begin
        model_integ = 0;
      end else if (update && !sw_write) begin
        sum = model_integ + round_shift(phi <<< 16, ki);
        model_integ = saturate(sum);
        if (sum > model_integ) saturations_high++;
        if (sum < model_integ) saturations_low++;
      end
      if (model_product_valid && track && hold) held++;
      if (model_product_valid && !track) idle++;

      // Pairing and product
      if (lat == 0) begin
        paired_slope = slope;
        paired_valid = slope_valid;
        paired_edge = k;
      end else begin
        paired_slope = model_slope[1];
        paired_valid = model_valid[1];
        paired_edge = model_sampled[1];
      end
      if (k >= 32) begin
        if (k - change_edge >= 32 || change_clean) begin
          if (k - paired_edge != expected_age(k)) begin
            $fatal(1, "tracker unit: model fault, %s of edge %0d, LAT %0d to %0d at edge %0d",
              $sformatf("the product of edge %0d takes the slope", k), paired_edge, change_from, change_to,
              change_edge);
          end
          pairing_checks++;
          if (k - change_edge < 32) transition_checks++;
        end
      end
      paired_count[(k + 1) % 64] = 0;
      if (paired_edge >= 0) paired_count[paired_edge % 64]++;

      // Every slope has had its last chance of a product 31 edges after it was sampled
      if (k >= 32 && (k - change_edge >= 32 + STAGES || change_clean)) begin
        if ((paired_count[(k - STAGES) % 64] == 0) != expected_unpaired(k - STAGES)) begin
          $fatal(1, "tracker unit: model fault, the slope of edge %0d paired %0d times, LAT %0d to %0d at edge %0d",
            k - STAGES, paired_count[(k - STAGES) % 64], change_from, change_to, change_edge);
        end
        unpaired_checks++;
      end

      if (model_error_valid && !paired_valid) begin
        refused++;
        if (track && !hold) refused_tracking++;
      end
      model_product_valid = model_error_valid && paired_valid;
      model_product_lat = lat;
      model_product_pairing = pairing_kind(k);
      if (model_product_valid) model_product = model_error * paired_slope;
      model_error = longint'($signed(ec_err));
      model_error_valid = ec_err_valid;

      // Slope line
      for (int stage = 1; stage < STAGES; stage++) begin
        model_slope[stage] = model_slope[stage + 1];
        model_valid[stage] = model_valid[stage + 1];
        model_sampled[stage] = model_sampled[stage + 1];
      end
      model_slope[STAGES] = slope;
      model_valid[STAGES] = slope_valid;
      model_sampled[STAGES] = k;
      if (lat != 0) begin
        model_slope[lat] = slope;
        model_valid[lat] = slope_valid;
        model_sampled[lat] = k;
      end
      if (slope_valid && slope_gap > 32) begin
        long_gaps++;
        edges_since_gap = 0;
      end
      slope_gap = slope_valid ? 0 : slope_gap + 1;
      if (edges_since_gap < 64) edges_since_gap++;

      if (align_load) model_latched_neg = align_neg;
    end
  end

  // Output checks after each edge
  int delay_misses = 0;
  int integ_misses = 0;
  int clamp_misses = 0;
  int sw_clamp_misses = 0;
  int polarity_misses = 0;
  int checked = 0;

  task automatic miss(ref int count, input string text);
    count++;
    if (count <= REPORTED) $error("tracker unit: edge %0d: %s", model_edge, text);
  endtask

  // A wrong delay or integrator is counted once, and the model goes on from the unit's value.
  // The integrator's 16 fraction bits are not on a port, so the unit's register is read by its hierarchical name.
  // It is compared in full as well as through INTEG, and a miss reloads all 48 bits, because a model that took only
  // bits 47:16 would keep a wrong fraction and count the same fault again at later edges.
  always @(negedge clk) begin
    if (rst_n && model_edge >= 0) begin
      bit negative;
      logic [47:0] integrator;
      checked++;
      negative = pol_ovr ? pol : model_latched_neg;
      integrator = dut.integrator;
      if (delay !== 32'(model_delay)) begin
        miss(delay_misses, $sformatf("delay %h, expected %h", delay, 32'(model_delay)));
        if (!$isunknown(delay)) model_delay = longint'(delay);
      end
      if (integ !== 32'(model_integ >>> 16) || integrator !== 48'(model_integ)) begin
        miss(integ_misses, $sformatf("integrator %h (INTEG %h), expected %h", integrator, integ, 48'(model_integ)));
        if (!$isunknown(integrator)) model_integ = longint'($signed(integrator));
      end
      if (clamp_hit !== model_clamp_hit) begin
        miss(clamp_misses, $sformatf("clamp_hit %b, expected %b", clamp_hit, model_clamp_hit));
      end
      if (sw_clamped !== model_sw_clamped) begin
        miss(sw_clamp_misses, $sformatf("sw_clamped %b, expected %b", sw_clamped, model_sw_clamped));
      end
      if (pol_neg !== negative) begin
        miss(polarity_misses, $sformatf("pol_neg %b, expected %b", pol_neg, negative));
      end
    end
  end

  // Stimulus
  // Inputs change at the falling edge, so the model's state then tells whether the next edge updates.
  int drive_edge = -1;
  bit tracking = 1'b0;
  bit align_request = 1'b0;
  int error_chance = 90;
  int slope_chance = 85;
  int gap_chance = 5;
  int long_gap_chance = 25;
  int gap_left = 0;
  int bias = 0;
  int lat_chance = 10;
  int hold_chance = 8;
  int write_chance = 3;
  int collide_chance = 5;
  int shift_chance = 2;
  int kp_low = 6;
  int kp_high = 20;
  int ki_low = 14;
  int ki_high = 28;

  function automatic logic [11:0] error_value();
    if (bias != 0) return 12'(bias * int'($urandom_range(2047, 1024)));
    case ($urandom_range(4))
      0, 1: return 12'(int'($urandom_range(127)) - 64);
      2, 3: return 12'($urandom);
      default: begin
        int extremes [5] = '{-2048, 2047, -1, 0, 1};
        return 12'(extremes[$urandom_range(4)]);
      end
    endcase
  endfunction

  function automatic logic [16:0] slope_value();
    if (bias != 0) return 17'($urandom_range(65535, 32768));
    case ($urandom_range(4))
      0, 1: return 17'(int'($urandom_range(2047)) - 1024);
      2, 3: return 17'($urandom);
      default: begin
        int extremes [5] = '{-65536, 65535, -1, 0, 1};
        return 17'(extremes[$urandom_range(4)]);
      end
    endcase
  endfunction

  // The ends of the range and their neighbours come up often
  function automatic logic [4:0] lat_value();
    int ends [5] = '{0, 1, 2, 30, 31};
    return $urandom_range(3) == 0 ? 5'(ends[$urandom_range(4)]) : 5'($urandom_range(31));
  endfunction

  function automatic logic [31:0] write_value();
    logic [31:0] edges [6] = '{32'd0, D_MIN - 32'd1, D_MIN, D_MAX, D_MAX + 32'd1, 32'hFFFF_FFFF};
    case ($urandom_range(5))
      0: return edges[$urandom_range(5)];
      1: return 32'($urandom_range(D_MIN - 1));
      2: return D_MAX + 32'd1 + 32'($urandom_range(32'hFFFF_FFFF - D_MAX - 1));
      3: return model_delay + 32'(int'($urandom_range(2048)) - 1024);
      default: return D_MIN + 32'($urandom_range(D_MAX - D_MIN));
    endcase
  endfunction

  task automatic next_edge;
    bit hold_next;
    int outside [6] = '{0, 3, 4, 4091, 4092, 4095};
    @(negedge clk);
    drive_edge++;
    align_load <= 1'b0;
    sw_write <= 1'b0;
    track <= tracking;

    ec_err_valid <= $urandom_range(99) < error_chance;
    ec_err <= error_value();
    if (gap_left == 0 && $urandom_range(999) < gap_chance) begin
      gap_left = $urandom_range(99) < long_gap_chance ? $urandom_range(90, 33) : $urandom_range(32, 1);
    end
    if (gap_left > 0) begin
      gap_left--;
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= $urandom_range(99) < slope_chance;
    end
    slope <= slope_value();

    if ($urandom_range(999) < lat_chance) lat <= lat_value();
    if ($urandom_range(999) < shift_chance) kp <= 5'($urandom_range(kp_high, kp_low));
    if ($urandom_range(999) < shift_chance) ki <= 5'($urandom_range(ki_high, ki_low));
    hold_next = hold;
    if ($urandom_range(999) < (hold ? 4 * hold_chance : hold_chance)) hold_next = !hold;
    hold <= hold_next;

    if (align_request) begin
      align_load <= 1'b1;
      align_int <= $urandom_range(7) == 0 ? 12'(outside[$urandom_range(5)]) : 12'($urandom_range(4075, 20));
      align_neg <= $urandom_range(1);
    end else if ($urandom_range(999) < write_chance ||
        (model_product_valid && tracking && !hold_next && $urandom_range(99) < collide_chance)) begin
      sw_write <= 1'b1;
      sw_value <= write_value();
    end
  endtask

  // The sequencer's way back to TRACK: out of TRACK, ALIGN, then TRACK again
  task automatic reacquire;
    tracking = 1'b0;
    repeat ($urandom_range(3, 1)) next_edge();
    align_request = 1'b1;
    next_edge();
    align_request = 1'b0;
    repeat ($urandom_range(2)) next_edge();
    tracking = 1'b1;
  endtask

  // Segments of one kind of stimulus each. A clamp re-acquires, except where the loop is driven into the
  // bounds on purpose.
  task automatic segment(input int kind, input int edges);
    bit stay_clamped;
    error_chance = 90;
    slope_chance = 85;
    gap_chance = 5;
    long_gap_chance = 25;
    bias = 0;
    lat_chance = 10;
    hold_chance = 8;
    write_chance = 3;
    collide_chance = 5;
    shift_chance = 2;
    kp_low = 6;
    kp_high = 20;
    ki_low = 14;
    ki_high = 28;
    stay_clamped = 1'b0;
    case (kind)
      // Invalid slope stretches against valid errors
      1: begin
        error_chance = 100;
        slope_chance = 95;
        gap_chance = 40;
        long_gap_chance = 60;
        hold_chance = 2;
      end
      // LAT changes while tracking
      2: begin
        error_chance = 97;
        slope_chance = 95;
        lat_chance = 40;
        hold_chance = 0;
        hold <= 1'b0;
      end
      // Integrator into saturation and the delay into both bounds
      3: begin
        error_chance = 100;
        slope_chance = 100;
        gap_chance = 0;
        lat_chance = 5;
        hold_chance = 0;
        hold <= 1'b0;
        kp_low = 0;
        kp_high = 31;
        ki_low = 0;
        ki_high = 3;
        shift_chance = 20;
        stay_clamped = 1'b1;
      end
      // Software writes, many in the cycle of an update
      4: begin
        write_chance = 80;
        collide_chance = 40;
      end
      // Any shift and any mix
      5: begin
        error_chance = $urandom_range(100, 30);
        slope_chance = $urandom_range(100, 30);
        gap_chance = $urandom_range(30);
        lat_chance = $urandom_range(40);
        hold_chance = $urandom_range(30);
        write_chance = $urandom_range(20);
        kp_low = 0;
        kp_high = 31;
        ki_low = 0;
        ki_high = 31;
        shift_chance = 10;
      end
      default: ;
    endcase
    pol_ovr <= $urandom_range(1);
    pol <= $urandom_range(1);
    kp <= 5'($urandom_range(kp_high, kp_low));
    ki <= 5'($urandom_range(ki_high, ki_low));
    reacquire();
    repeat (edges) begin
      if (kind == 3 && $urandom_range(59) == 0) bias = $urandom_range(1) ? 1 : -1;
      next_edge();
      if (model_clamp_hit && !stay_clamped) reacquire();
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int index = 0; index < SEGMENTS; index++) begin
      segment(index < 6 ? index : $urandom_range(5), $urandom_range(4000, 1500));
    end
    tracking = 1'b0;
    repeat (4) next_edge();

    // Summary
    begin
      int misses;
      bit covered;
      int lat_values;
      string verdict;
      lat_values = 0;
      foreach (lat_updates[value]) if (lat_updates[value] > 0) lat_values++;
      misses = delay_misses + integ_misses + clamp_misses + sw_clamp_misses + polarity_misses;
      covered = updates > 10000 && clamps_low > 0 && clamps_high > 0 && saturations_high > 0 && saturations_low > 0 &&
        held > 0 && idle > 0 && refused_tracking > 0 && long_gaps > 0 && long_gap_updates > 0 && raises > 0 &&
        lowerings > 0 && aged_updates > 0 && early_updates > 0 && writes_low > 0 && writes_high > 0 &&
        writes_over_update > 0 && aligns_clamped > 0 && lat_values == 32 && polarity_updates[0][0] > 0 &&
        polarity_updates[0][1] > 0 && polarity_updates[1][0] > 0 && polarity_updates[1][1] > 0 &&
        transition_checks > 0 && unpaired_checks > 0 && ties[0][0] > 0 && ties[0][1] > 0 && ties[1][0] > 0 &&
        ties[1][1] > 0 && ties[2][0] > 0 && ties[2][1] > 0 && ki_updates[0] > 0 && ki_updates[1] > 0 &&
        ki_updates[2] > 0;
      verdict = misses == 0 && covered ? "PASS" : "FAIL";
      $display("%s", {
        $sformatf("tracker unit: %s, %0d edges checked, %0d updates at %0d LAT values ", verdict, checked,
          updates, lat_values),
        $sformatf("(polarity from the sweep %0d positive, %0d inverted, from CTRL %0d positive, %0d inverted), ",
          polarity_updates[0][0], polarity_updates[0][1], polarity_updates[1][0], polarity_updates[1][1]),
        $sformatf("clamped %0d low, %0d high, integrator saturated %0d high, %0d low, held %0d, outside TRACK %0d, ",
          clamps_low, clamps_high, saturations_high, saturations_low, held, idle),
        $sformatf("valid errors against invalid slopes %0d (%0d tracking), %0d invalid stretches over 32 ",
          refused, refused_tracking, long_gaps),
        $sformatf("with %0d updates after them, LAT raised %0d and lowered %0d times with valid errors, ",
          long_gap_updates, raises, lowerings),
        $sformatf("%0d updates on a slope 31 edges old and %0d on an old pairing after a change, ", aged_updates,
          early_updates),
        $sformatf("pairing %0d (%0d after a change) and unpaired slopes %0d checked in the model, ", pairing_checks,
          transition_checks, unpaired_checks),
        $sformatf("software writes %0d (%0d below, %0d above, %0d over an update), ALIGN %0d (%0d clamped); ",
          writes, writes_low, writes_high, writes_over_update, aligns, aligns_clamped),
        $sformatf("updates with a scaled term halfway between two steps %0d, %0d (proportional, positive and inverted echo), ",
          ties[0][0], ties[0][1]),
        $sformatf("%0d, %0d (integral), ", ties[1][0], ties[1][1]),
        $sformatf("integrator fraction at one half in the delay sum %0d positive, %0d negative; ", ties[2][0],
          ties[2][1]),
        $sformatf("integral terms at KI below 16 %0d, at 16 %0d, above 16 %0d; ", ki_updates[0], ki_updates[1],
          ki_updates[2]),
        $sformatf("misses: delay %0d, integrator %0d, clamp %0d, software clamp %0d, polarity %0d",
          delay_misses, integ_misses, clamp_misses, sw_clamp_misses, polarity_misses)});
      if (!covered) $error("tracker unit: the run did not reach every case it is meant to cover");
      if (misses != 0) $fatal(1, "tracker unit: %0d misses", misses);
      $finish;
    end
  end

endmodule
