// ------------------------------------------------------------------
// bse_ref.sv  reference model of the cell emulation engine
// ------------------------------------------------------------------

`timescale 1ns / 1ps

package bse_ref;

  localparam int MAX_LANES  = 7;
  localparam int MAX_CELLS  = 64 * MAX_LANES;
  localparam int SLOTS      = 64;
  localparam int CURVE_BASE = 128;

  // INFO.version of revision 2 (release 1.4)
  localparam logic [7:0] VERSION = 8'h02;

  typedef logic signed [127:0] wide_t;

  // ================================================================
  // Integer helpers
  // ================================================================

  function automatic longint rnd(longint x, int s);
    longint magnitude;
    if (s == 0)
      return x;
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + (64'sd1 <<< (s - 1))) >>> s;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic wide_t rnd_wide(wide_t x, int s);
    wide_t magnitude;
    if (s == 0)
      return x;
    magnitude = (x < 0) ? -x : x;
    magnitude = (magnitude + (128'sd1 <<< (s - 1))) >>> s;
    return (x < 0) ? -magnitude : magnitude;
  endfunction

  function automatic longint sat(longint x, int n);
    longint top;
    longint bottom;
    top    = (64'sd1 <<< (n - 1)) - 1;
    bottom = -(64'sd1 <<< (n - 1));
    if (x > top)
      return top;
    if (x < bottom)
      return bottom;
    return x;
  endfunction

  function automatic longint satu(longint x, int n);
    longint top;
    top = (64'sd1 <<< n) - 1;
    if (x > top)
      return top;
    if (x < 0)
      return 0;
    return x;
  endfunction

  function automatic longint floor16(longint x);
    return x >>> 16;
  endfunction

  // field of width n at bit 0 of v, sign-extended
  function automatic longint sext(logic [63:0] v, int n);
    longint shifted;
    shifted = longint'(v << (64 - n));
    return shifted >>> (64 - n);
  endfunction

  function automatic logic [15:0] bitreverse16(logic [15:0] x);
    logic [15:0] y;
    for (int i = 0; i < 16; i++)
      y[i] = x[15 - i];
    return y;
  endfunction

  function automatic longint min64(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // ================================================================
  // Engine model
  // ================================================================

  class bse_engine;

    int lanes;
    int cells;

    logic [63:0] mem [MAX_LANES][256];

    // Configuration registers
    logic        run;
    logic [11:0] ambient;
    logic [15:0] rc_factor;
    logic [4:0]  rc_shift;
    logic [15:0] hyst_rate;
    logic [4:0]  hyst_shift;
    logic [15:0] heat_coef;
    logic [4:0]  heat_shift;
    logic [15:0] cool_coef;
    logic [4:0]  cool_shift;
    logic [15:0] couple_coef;
    logic [4:0]  couple_shift;
    logic [4:0]  charge_shift;
    logic [15:0] bleed;
    logic [11:0] threshold [3];
    logic [2:0]  strings;
    logic [2:0]  adj_left  [MAX_LANES];
    logic [2:0]  adj_right [MAX_LANES];

    // Committed copies of the host stream
    logic [23:0]            load_current;
    logic [MAX_CELLS-1:0]   bitmap;

    // Status counters kept by the bench
    int overrun_count;
    int dropped_frames;
    int packet_errors;
    bit dac_overflow;
    bit overrun;

    // Engine state across steps
    longint vsum [4];
    longint rsum [4];
    longint string_current [4];
    int     step_count;

    // Results of the last modelled step
    bit          active [4];
    logic [15:0] voltage [MAX_CELLS];
    logic [63:0] frame [$];

    function new(int lane_count);
      lanes = lane_count;
      cells = 64 * lane_count;
      for (int l = 0; l < MAX_LANES; l++)
        for (int a = 0; a < 256; a++)
          mem[l][a] = '0;
      core_reset();
    endfunction

    // Core reset: registers to reset values, memory kept
    function void core_reset();
      run          = 0;
      ambient      = '0;
      rc_factor    = '0;
      rc_shift     = '0;
      hyst_rate    = '0;
      hyst_shift   = '0;
      heat_coef    = '0;
      heat_shift   = '0;
      cool_coef    = '0;
      cool_shift   = '0;
      couple_coef  = '0;
      couple_shift = '0;
      charge_shift = '0;
      bleed        = '0;
      for (int i = 0; i < 3; i++)
        threshold[i] = '0;
      strings = '0;
      for (int l = 0; l < MAX_LANES; l++) begin
        adj_left[l]  = 3'(l);
        adj_right[l] = 3'(l);
      end
      load_current   = '0;
      bitmap         = '0;
      overrun_count  = 0;
      dropped_frames = 0;
      packet_errors  = 0;
      dac_overflow   = 0;
      overrun        = 0;
      for (int s = 0; s < 4; s++) begin
        vsum[s]           = 0;
        rsum[s]           = 0;
        string_current[s] = 0;
        active[s]         = 0;
      end
      step_count = 0;
    endfunction

    function bse_engine copy();
      bse_engine other;
      other = new(lanes);
      other.mem          = mem;
      other.run          = run;
      other.ambient      = ambient;
      other.rc_factor    = rc_factor;
      other.rc_shift     = rc_shift;
      other.hyst_rate    = hyst_rate;
      other.hyst_shift   = hyst_shift;
      other.heat_coef    = heat_coef;
      other.heat_shift   = heat_shift;
      other.cool_coef    = cool_coef;
      other.cool_shift   = cool_shift;
      other.couple_coef  = couple_coef;
      other.couple_shift = couple_shift;
      other.charge_shift = charge_shift;
      other.bleed        = bleed;
      other.threshold    = threshold;
      other.strings      = strings;
      other.adj_left     = adj_left;
      other.adj_right    = adj_right;
      other.load_current = load_current;
      other.bitmap       = bitmap;
      other.overrun_count  = overrun_count;
      other.dropped_frames = dropped_frames;
      other.packet_errors  = packet_errors;
      other.dac_overflow   = dac_overflow;
      other.overrun        = overrun;
      other.vsum           = vsum;
      other.rsum           = rsum;
      other.string_current = string_current;
      other.step_count     = step_count;
      other.active         = active;
      other.voltage        = voltage;
      other.frame          = frame;
      return other;
    endfunction

    // ==============================================================
    // Registers
    // ==============================================================

    // Returns 1 when the write is legal
    function bit write_register(logic [7:0] address, logic [31:0] data);
      case (address)
        8'h00: begin
          run = data[0];
          if (data[1]) begin
            overrun_count  = 0;
            dropped_frames = 0;
            packet_errors  = 0;
            dac_overflow   = 0;
            overrun        = 0;
          end
        end
        8'h10: ambient = data[11:0];
        8'h11: begin
          rc_factor = data[15:0];
          rc_shift  = data[20:16];
        end
        8'h12: begin
          hyst_rate  = data[15:0];
          hyst_shift = data[20:16];
        end
        8'h13: begin
          heat_coef  = data[15:0];
          heat_shift = data[20:16];
        end
        8'h14: begin
          cool_coef  = data[15:0];
          cool_shift = data[20:16];
        end
        8'h15: begin
          couple_coef  = data[15:0];
          couple_shift = data[20:16];
        end
        8'h16: charge_shift = data[4:0];
        8'h17: bleed = data[15:0];
        8'h18: threshold[0] = data[11:0];
        8'h19: threshold[1] = data[11:0];
        8'h1A: threshold[2] = data[11:0];
        8'h1B: strings = data[2:0];
        default: begin
          if (address >= 8'h20 && address < 8'h20 + lanes) begin
            adj_left[address - 8'h20]  = data[2:0];
            adj_right[address - 8'h20] = data[6:4];
          end
          else begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    // Strobe sampled with run = 1 while a step is in progress
    function void overrun_strobe();
      if (overrun_count < 16'hFFFF)
        overrun_count++;
      overrun = 1;
    endfunction

    // Returns 1 when the address is defined; busy is given by the caller
    function bit read_register(logic [7:0] address, bit busy, output logic [31:0] data);
      data = '0;
      case (address)
        8'h00: data[0] = run;
        8'h01: data = {28'd0, overrun, run, dac_overflow, busy};
        8'h02: data[15:0] = 16'(overrun_count);
        8'h03: data[15:0] = 16'(dropped_frames);
        8'h04: data[15:0] = 16'(packet_errors);
        8'h05: data[15:0] = 16'(step_count);
        8'h06: data = {16'd0, VERSION, 4'd0, 4'(lanes)};
        8'h10: data[11:0] = ambient;
        8'h11: data = {11'd0, rc_shift, rc_factor};
        8'h12: data = {11'd0, hyst_shift, hyst_rate};
        8'h13: data = {11'd0, heat_shift, heat_coef};
        8'h14: data = {11'd0, cool_shift, cool_coef};
        8'h15: data = {11'd0, couple_shift, couple_coef};
        8'h16: data[4:0] = charge_shift;
        8'h17: data[15:0] = bleed;
        8'h18: data[11:0] = threshold[0];
        8'h19: data[11:0] = threshold[1];
        8'h1A: data[11:0] = threshold[2];
        8'h1B: data[2:0] = strings;
        8'h30: data[23:0] = load_current;
        8'h31, 8'h32, 8'h33, 8'h34: data[23:0] = 24'(string_current[address - 8'h31]);
        8'h38, 8'h39, 8'h3A, 8'h3B: data = 32'(vsum[address - 8'h38]);
        8'h3C, 8'h3D, 8'h3E, 8'h3F: data = 32'(rsum[address - 8'h3C]);
        default: begin
          if (address >= 8'h20 && address < 8'h20 + lanes) begin
            data[2:0] = adj_left[address - 8'h20];
            data[6:4] = adj_right[address - 8'h20];
          end
          else begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    // ==============================================================
    // Host memory access
    // ==============================================================

    // The engine owns the state fields while run = 1 or a step is busy
    function logic [63:0] host_mask(logic [7:0] address, bit busy);
      if ((!run && !busy) || address >= CURVE_BASE)
        return '1;
      if (address[0])
        return {2'b00, 18'h3FFFF, 44'd0};
      return '0;
    endfunction

    function void write_memory(int lane, logic [7:0] address, logic [63:0] data, bit busy = 0);
      logic [63:0] mask;
      mask = host_mask(address, busy);
      mem[lane][address] = (mem[lane][address] & ~mask) | (data & mask);
    endfunction

    // ==============================================================
    // Solver
    // ==============================================================

    function void solve_currents();
      longint r [4];
      longint v [4];
      wide_t  g [4];
      wide_t  e [4];
      wide_t  numerator;
      wide_t  denominator;
      wide_t  magnitude;
      wide_t  quotient;
      wide_t  bus;
      wide_t  current;
      int     count;
      bit     any;

      count = (strings > 4) ? 4 : int'(strings);
      any = 0;
      for (int s = 0; s < 4; s++) begin
        r[s] = min64(rsum[s], (64'sd1 <<< 24) - 1);
        v[s] = min64(vsum[s], (64'sd1 <<< 24) - 1);
        active[s] = (s < count) && (r[s] != 0);
        any = any | active[s];
      end

      if (!any) begin
        for (int s = 0; s < 4; s++)
          string_current[s] = 0;
        return;
      end

      numerator   = 0;
      denominator = 0;
      for (int s = 0; s < 4; s++) begin
        if (active[s]) begin
          g[s] = (128'sd1 <<< 40) / wide_t'(r[s]);
          if (g[s] > 128'sd4294967295)
            g[s] = 128'sd4294967295;
          e[s] = wide_t'(v[s]) + wide_t'(rnd(string_current[s] * r[s], 20));
          numerator   = numerator + e[s] * g[s];
          denominator = denominator + g[s];
        end
      end
      numerator = numerator - (wide_t'(sext(64'(load_current), 24)) <<< 20);

      magnitude = (numerator < 0) ? -numerator : numerator;
      quotient  = (2 * magnitude + denominator) / (2 * denominator);
      bus       = (numerator < 0) ? -quotient : quotient;
      if (bus > 128'sd2147483647)
        bus = 128'sd2147483647;
      if (bus < -128'sd2147483648)
        bus = -128'sd2147483648;

      for (int s = 0; s < 4; s++) begin
        if (active[s]) begin
          current = rnd_wide((e[s] - bus) * g[s], 20);
          if (current > 128'sd8388607)
            current = 128'sd8388607;
          if (current < -128'sd8388608)
            current = -128'sd8388608;
          string_current[s] = longint'(current);
        end
        else begin
          string_current[s] = 0;
        end
      end
    endfunction

    // ==============================================================
    // Cell update
    // ==============================================================

    function logic [15:0] interpolate(logic [15:0] low, logic [15:0] high, longint fraction);
      longint difference;
      difference = longint'(high) - longint'(low);
      return 16'(satu(longint'(low) + rnd(difference * fraction, 12), 16));
    endfunction

    function int neighbour(logic [2:0] value, int lane);
      return (int'(value) >= lanes) ? lane : int'(value);
    endfunction

    function void sweep();
      logic [63:0] state_old  [MAX_LANES][SLOTS];
      logic [63:0] second_old [MAX_LANES][SLOTS];
      longint      dither;
      longint      vacc [4];
      longint      racc [4];

      dither = longint'(bitreverse16(16'(step_count)));
      for (int s = 0; s < 4; s++) begin
        vacc[s] = 0;
        racc[s] = 0;
      end
      for (int l = 0; l < lanes; l++)
        for (int s = 0; s < SLOTS; s++) begin
          state_old[l][s]  = mem[l][2 * s];
          second_old[l][s] = mem[l][2 * s + 1];
        end

      for (int s = 0; s < SLOTS; s++) begin
        for (int l = 0; l < lanes; l++) begin
          longint charge, vrc, hyst, temp, kq;
          int     string_number, cell_index, bin, k, k_high;
          longint current, magnitude, fraction, t12;
          logic [63:0] low, high;
          logic [15:0] ocv, r0, r1, bound;
          longint e, u, dv, m, target, dh;
          longint charge_new, vrc_new, hyst_new, temp_new;
          longint ir0, ir0s, power, e_heat, t16, t_left, t_right, e_cool, e_couple, volts;

          charge        = longint'(state_old[l][s][39:0]);
          vrc           = sext(64'(state_old[l][s][63:40]), 24);
          hyst          = sext(64'(second_old[l][s][19:0]), 20);
          temp          = sext(64'(second_old[l][s][43:20]), 24);
          kq            = longint'(second_old[l][s][59:44]);
          string_number = int'(second_old[l][s][61:60]);
          cell_index          = s * lanes + l;

          // Cell current
          current = string_current[string_number];
          if (bitmap[cell_index])
            current = sat(current + longint'(bleed), 24);
          magnitude = (current < 0) ? -current : current;
          if (magnitude > 64'sd8388607)
            magnitude = 64'sd8388607;

          // Curve lookup
          k        = int'(charge >>> 35) & 31;
          fraction = (charge >>> 23) & 64'hFFF;
          t12      = temp >>> 12;
          bin      = 0;
          for (int i = 0; i < 3; i++)
            if (t12 >= sext(64'(threshold[i]), 12))
              bin++;
          k_high = (k == 31) ? 31 : k + 1;
          low    = mem[l][CURVE_BASE + 32 * bin + k];
          high   = mem[l][CURVE_BASE + 32 * bin + k_high];
          ocv    = interpolate(low[15:0],  high[15:0],  fraction);
          r0     = interpolate(low[31:16], high[31:16], fraction);
          r1     = interpolate(low[47:32], high[47:32], fraction);
          bound  = interpolate(low[63:48], high[63:48], fraction);

          // Charge
          e          = rnd(current * kq, int'(charge_shift));
          charge_new = satu(charge - floor16(e + dither), 40);

          // RC branch
          u       = sat(rnd(current * longint'(r1), 12), 24);
          dv      = u - vrc;
          e       = rnd(dv * longint'(rc_factor), int'(rc_shift));
          vrc_new = sat(vrc + floor16(e + dither), 24);

          // Hysteresis
          m = rnd(magnitude * longint'(hyst_rate), int'(hyst_shift));
          if (m > (64'sd1 <<< 23))
            m = 64'sd1 <<< 23;
          if (current > 0)
            target = -(longint'(bound) * 16);
          else if (current < 0)
            target = longint'(bound) * 16;
          else
            target = hyst;
          dh       = sat(target - hyst, 17);
          e        = rnd(m * dh, 7);
          hyst_new = sat(hyst + floor16(e + dither), 20);

          // Terminal voltage
          ir0   = rnd(current * longint'(r0), 20);
          volts = satu(longint'(ocv) + (hyst >>> 4) - (vrc_new >>> 8) - ir0, 16);

          // Temperature
          ir0s     = sat(ir0, 17);
          power    = sat(rnd(current * ir0s, 12), 25);
          e_heat   = rnd(power * longint'(heat_coef), int'(heat_shift));
          t16      = temp >>> 8;
          e_cool   = rnd(sat(t16 - sext(64'(ambient), 12) * 16, 17) * longint'(cool_coef), int'(cool_shift));
          t_left   = sext(64'(second_old[neighbour(adj_left[l], l)][s][43:20]), 24) >>> 8;
          t_right  = sext(64'(second_old[neighbour(adj_right[l], l)][s][43:20]), 24) >>> 8;
          e_couple = rnd(sat(t_left + t_right - 2 * t16, 17) * longint'(couple_coef), int'(couple_shift));
          temp_new = sat(temp + floor16(e_heat - e_cool + e_couple + dither), 24);

          // Write back and export
          mem[l][2 * s]     = {vrc_new[23:0], charge_new[39:0]};
          mem[l][2 * s + 1] = {second_old[l][s][63:44], temp_new[23:0], hyst_new[19:0]};
          voltage[cell_index]     = volts[15:0];
          vacc[string_number] = min64(vacc[string_number] + volts, 64'sd4294967295);
          racc[string_number] = min64(racc[string_number] + longint'(r0), 64'sd4294967295);
        end
      end

      for (int s = 0; s < 4; s++) begin
        vsum[s] = vacc[s];
        rsum[s] = racc[s];
      end
    endfunction

    // ==============================================================
    // Step and DAC frame
    // ==============================================================

    function logic [31:0] total(int s);
      logic [31:0] word;
      word = '0;
      word[23:0] = 24'(min64(vsum[s], (64'sd1 <<< 24) - 1));
      word[24]   = active[s];
      word[25]   = (vsum[s] >= (64'sd1 <<< 24));
      return word;
    endfunction

    function void step();
      solve_currents();
      sweep();
      frame.delete();
      for (int m = 0; m < 16 * lanes; m++)
        frame.push_back({voltage[4 * m + 3], voltage[4 * m + 2], voltage[4 * m + 1], voltage[4 * m]});
      frame.push_back({total(1), total(0)});
      frame.push_back({total(3), total(2)});
      step_count = (step_count + 1) & 16'hFFFF;
    endfunction

  endclass

endpackage
