`timescale 1ns/1ps

package ddc_model_pkg;

  // register map
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL     = 16'h0004;
  localparam bit [15:0] ADDR_STATUS      = 16'h0008;
  localparam bit [15:0] ADDR_DECIMATION  = 16'h000C;
  localparam bit [15:0] ADDR_TAP_COUNT   = 16'h0010;
  localparam bit [15:0] ADDR_CIC_SHIFT   = 16'h0014;
  localparam bit [15:0] ADDR_SCALE       = 16'h0018;
  localparam bit [15:0] ADDR_CONFIG      = 16'h001C;
  localparam bit [15:0] ADDR_BAND_SEL    = 16'h0020;
  localparam bit [15:0] ADDR_LANE_ROTATE = 16'h0024;
  localparam bit [15:0] ADDR_NCO_FREQ_0  = 16'h0028;
  localparam bit [15:0] ADDR_NCO_FREQ_1  = 16'h002C;
  localparam bit [15:0] ADDR_NCO_PHASE_0 = 16'h0030;
  localparam bit [15:0] ADDR_NCO_PHASE_1 = 16'h0034;
  localparam bit [15:0] ADDR_LO_TABLE    = 16'h1000;
  localparam bit [15:0] ADDR_TAPS_0      = 16'h2000;
  localparam bit [15:0] ADDR_TAPS_1      = 16'h2400;
  localparam bit [15:0] ADDR_NCO_TABLE   = 16'h3000;

  localparam bit [31:0] ID_VALUE = 32'h414C_4B31;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // core reset state as seen by the register port
  typedef enum int {CORE_RUNNING, CORE_IN_RESET, CORE_UNSURE} core_state_t;

  // expected outcome of one register access
  typedef struct {
    bit        either;     // OKAY and SLVERR are both allowed
    bit [1:0]  resp;
    bit [31:0] data;
    bit [31:0] mask;       // read bits that are compared
  } access_t;

  localparam int H4 [10] = '{1, 3, 6, 10, 12, 12, 10, 6, 3, 1};

  // arithmetic of the specification
  function automatic longint sext(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic longint rshift(longint value, int shift);
    if (shift <= 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap47(longint value);
    return sext(value, 47);
  endfunction

  function automatic longint neg16(longint value);
    return sat(-value, 16);
  endfunction

  class ddc_model;

    string name;
    int    mac_units;
    int    errors;
    int    tap_limit_override;

    // register file, both copies of the tune indexed by set
    bit        enable;
    int        decimation;
    int        tap_count;
    int        cic_shift;
    int        scale;
    bit [3:0]  band_sel [2];
    bit [3:0]  lane_rotate [2];
    bit [31:0] nco_freq [2][2];
    bit [31:0] nco_phase [2][2];
    bit        active_set;
    bit        pending;
    longint    request_edge;
    int        swap_count;
    bit [31:0] lo_stage [8];
    bit [31:0] tap_stage;
    core_state_t core_state;

    // tables, contents survive every reset
    bit [31:0] lo_table [2][64][8];
    bit        lo_known [2][64][8];
    bit [31:0] tap_table [2][2][128];
    bit        tap_known [2][2][128];
    bit [31:0] nco_table [256];
    bit        nco_known [256];

    // retune scheduled at a boundary
    bit        swap_scheduled;
    longint    swap_word;
    longint    clear_edge;
    longint    last_clear_edge;
    longint    toggle_edges [$];
    longint    swap_words [$];

    // run state
    bit        running;
    longint    run_start;
    longint    run_end;
    int        run_number;
    longint    word;
    bit        dp_set;
    longint    first_output;
    bit [31:0] lo_previous [2][4];
    longint    mix_history [2][2][10];
    longint    integrator [2][2][3];
    longint    comb_u [2][2];
    longint    comb_c1 [2][2];
    longint    comb_c2 [2][2];
    longint    x_re [2][256];
    longint    x_im [2][256];
    longint    x_count;
    longint    output_count;
    bit [31:0] half_word;

    // words formed, for the scoreboard
    bit [63:0] out_words [$];
    longint    out_edges [$];
    int        out_runs [$];

    function new(string name = "model", int mac_units = 2);
      this.name = name;
      this.mac_units = mac_units;
      errors = 0;
      tap_limit_override = -1;
      run_number = 0;
      swap_count = 0;
      core_state = CORE_RUNNING;
      ctl_reset();
      running = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR: %s: %s", name, text);
    endfunction

    function void ctl_reset();
      enable = 0;
      decimation = 3;
      tap_count = 127;
      cic_shift = 4;
      scale = 'h4000;
      for (int s = 0; s < 2; s++) begin
        band_sel[s] = 4'h4;
        lane_rotate[s] = 4'h0;
        nco_freq[s][0] = 0;
        nco_freq[s][1] = 0;
        nco_phase[s][0] = 0;
        nco_phase[s][1] = 0;
      end
      active_set = 0;
      pending = 0;
      swap_scheduled = 0;
      swap_count = 0;
      last_clear_edge = -100;
      toggle_edges.delete();
      foreach (lo_stage[p])
        lo_stage[p] = 0;
      tap_stage = 0;
    endfunction

    function int rate();
      return 1 << decimation;
    endfunction

    // core edge at which a word formed at this edge is written into the FIFO
    function longint fifo_entry_edge(longint formed_edge);
      return formed_edge + 2 * rate() + 32;
    endfunction

    function int boundary_period();
      return (2 * rate() > 64) ? 2 * rate() : 64;
    endfunction

    function int tap_number();
      int taps;
      taps = rate() * mac_units - 1;
      if (taps > 127)
        taps = 127;
      if (tap_count < taps)
        taps = tap_count;
      if (tap_limit_override >= 0)
        taps = tap_limit_override;
      return taps;
    endfunction

    function int channel_band(bit [3:0] select, int channel);
      return channel == 0 ? select[1:0] : select[3:2];
    endfunction

    // register view at a core edge

    function void advance(longint core_edge);
      if (swap_scheduled && core_edge >= clear_edge) begin
        last_clear_edge = clear_edge;
        swap_scheduled = 0;
        pending = 0;
        toggle(clear_edge);
        swap_count++;
      end
    endfunction

    function void toggle(longint core_edge);
      active_set = ~active_set;
      toggle_edges.push_back(core_edge);
      if (toggle_edges.size() > 8)
        void'(toggle_edges.pop_front());
    endfunction

    // the shadow copy as it was at an edge, taking a toggle at that edge as done
    function bit shadow_at(longint core_edge);
      bit set;
      set = ~active_set;
      for (int k = toggle_edges.size() - 1; k >= 0 && toggle_edges[k] > core_edge; k--)
        set = ~set;
      return set;
    endfunction

    // a read this close to a swap may see either side of it
    function bit near_swap(longint core_edge);
      if (swap_scheduled && core_edge >= run_start + swap_word - 4)
        return 1;
      return core_edge <= last_clear_edge + 4;
    endfunction

    function bit near_clear(longint core_edge);
      if (swap_scheduled && core_edge >= clear_edge - 4)
        return 1;
      return core_edge <= last_clear_edge + 4;
    endfunction

    function void swap_now(longint core_edge);
      toggle(core_edge);
      swap_count++;
      pending = 0;
      swap_scheduled = 0;
    endfunction

    function bit [3:0] enabled_bands();
      bit [3:0] bands;
      bands = 0;
      if (!enable)
        return 0;
      bands[band_sel[active_set][1:0]] = 1;
      bands[band_sel[active_set][3:2]] = 1;
      if (pending) begin
        bands[band_sel[~active_set][1:0]] = 1;
        bands[band_sel[~active_set][3:2]] = 1;
      end
      return bands;
    endfunction

    function bit is_table(bit [15:0] address);
      return (address >= ADDR_LO_TABLE && address < 16'h1800) ||
             (address >= ADDR_TAPS_0 && address < 16'h2200) ||
             (address >= ADDR_TAPS_1 && address < 16'h2600) ||
             (address >= ADDR_NCO_TABLE && address < 16'h3400);
    endfunction

    function bit is_register(bit [15:0] address);
      return address <= ADDR_NCO_PHASE_1 && address[1:0] == 0;
    endfunction

    // a write at its response edge, returning the expected response
    function access_t write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint core_edge);
      access_t result;
      bit shadow;
      bit table_access;
      advance(core_edge);
      result.either = 0;
      result.resp = RESP_SLVERR;
      result.data = 0;
      result.mask = 0;
      table_access = is_table(address) && address[1:0] == 0;
      shadow = (address >= ADDR_BAND_SEL && address <= ADDR_NCO_PHASE_1) ||
               (table_access && address < ADDR_NCO_TABLE);
      if (strobe != 4'hF)
        return result;
      if (!is_register(address) && !table_access)
        return result;
      if (shadow && pending)
        return result;
      if (table_access && core_state == CORE_IN_RESET)
        return result;
      if (table_access && core_state == CORE_UNSURE) begin
        // either outcome; the bench writes the entry again before it is used
        result.either = 1;
        result.resp = RESP_OKAY;
        invalidate(address);
        return result;
      end
      case (address)
        ADDR_ID, ADDR_CONFIG:
          return result;
        ADDR_CONTROL: begin
          result.resp = RESP_OKAY;
          if (data[1]) begin
            if (!enable)
              swap_now(core_edge);
            else if (!pending) begin
              pending = 1;
              request_edge = core_edge;
            end
          end
          if (enable && !data[0]) begin
            if (pending)
              swap_now(core_edge);
            stop_run(core_edge);
          end
          if (!enable && data[0])
            start_run(core_edge + 4);
          enable = data[0];
          return result;
        end
        ADDR_STATUS: begin
          result.resp = RESP_OKAY;
          return result;
        end
        ADDR_DECIMATION, ADDR_TAP_COUNT, ADDR_CIC_SHIFT, ADDR_SCALE: begin
          if (enable)
            return result;
          if (address == ADDR_DECIMATION && (data[3:0] < 3 || data[3:0] > 9))
            return result;
          result.resp = RESP_OKAY;
          case (address)
            ADDR_DECIMATION: decimation = data[3:0];
            ADDR_TAP_COUNT: tap_count = data[6:0];
            ADDR_CIC_SHIFT: cic_shift = data[3:0];
            default: scale = data[15:0];
          endcase
          return result;
        end
        ADDR_BAND_SEL: band_sel[~active_set] = data[3:0];
        ADDR_LANE_ROTATE: lane_rotate[~active_set] = data[3:0];
        ADDR_NCO_FREQ_0: nco_freq[~active_set][0] = data;
        ADDR_NCO_FREQ_1: nco_freq[~active_set][1] = data;
        ADDR_NCO_PHASE_0: nco_phase[~active_set][0] = data;
        ADDR_NCO_PHASE_1: nco_phase[~active_set][1] = data;
        default: write_table(address, data);
      endcase
      result.resp = RESP_OKAY;
      return result;
    endfunction

    function void write_table(bit [15:0] address, bit [31:0] data);
      int index;
      if (address < 16'h1800) begin
        index = (address - ADDR_LO_TABLE) >> 2;
        if (index % 8 != 7)
          lo_stage[index % 8] = data;
        else begin
          for (int p = 0; p < 7; p++) begin
            lo_table[~active_set][index / 8][p] = lo_stage[p];
            lo_known[~active_set][index / 8][p] = 1;
          end
          lo_table[~active_set][index / 8][7] = data;
          lo_known[~active_set][index / 8][7] = 1;
        end
      end else if (address < 16'h2600) begin
        int channel;
        channel = address >= ADDR_TAPS_1;
        index = (address - (channel ? ADDR_TAPS_1 : ADDR_TAPS_0)) >> 2;
        if (index % 2 == 0)
          tap_stage = data;
        else begin
          tap_table[~active_set][channel][index - 1] = tap_stage;
          tap_table[~active_set][channel][index] = data;
          tap_known[~active_set][channel][index - 1] = 1;
          tap_known[~active_set][channel][index] = 1;
        end
      end else begin
        index = (address - ADDR_NCO_TABLE) >> 2;
        nco_table[index] = data;
        nco_known[index] = 1;
      end
    endfunction

    // a table write of unknown outcome leaves the staged data and the entry unknown
    function void invalidate(bit [15:0] address);
      int index;
      if (address < 16'h1800) begin
        index = (address - ADDR_LO_TABLE) >> 2;
        if (index % 8 == 7)
          for (int p = 0; p < 8; p++)
            lo_known[~active_set][index / 8][p] = 0;
      end else if (address < 16'h2600) begin
        int channel;
        channel = address >= ADDR_TAPS_1;
        index = (address - (channel ? ADDR_TAPS_1 : ADDR_TAPS_0)) >> 2;
        if (index % 2 == 1) begin
          tap_known[~active_set][channel][index - 1] = 0;
          tap_known[~active_set][channel][index] = 0;
        end
      end else begin
        index = (address - ADDR_NCO_TABLE) >> 2;
        nco_known[index] = 0;
      end
    endfunction

    // one word of a table copy, with known cleared for a word never written
    function bit [31:0] table_word(bit set, bit [15:0] address, output bit known);
      int index;
      int channel;
      if (address < 16'h1800) begin
        index = (address - ADDR_LO_TABLE) >> 2;
        known = lo_known[set][index / 8][index % 8];
        return lo_table[set][index / 8][index % 8];
      end
      if (address < 16'h2600) begin
        channel = address >= ADDR_TAPS_1;
        index = (address - (channel ? ADDR_TAPS_1 : ADDR_TAPS_0)) >> 2;
        known = tap_known[set][channel][index];
        return tap_table[set][channel][index];
      end
      index = (address - ADDR_NCO_TABLE) >> 2;
      known = nco_known[index];
      return nco_table[index];
    endfunction

    // a read at its response edge, where a table read takes the copy that was the shadow at its accept edge
    function access_t read(bit [15:0] address, longint core_edge, longint accept_edge);
      access_t result;
      bit known;
      advance(core_edge);
      result.either = 0;
      result.resp = RESP_OKAY;
      result.data = 0;
      result.mask = 32'hFFFF_FFFF;
      if (is_table(address) && address[1:0] == 0) begin
        if (core_state == CORE_IN_RESET) begin
          result.resp = RESP_SLVERR;
          result.mask = 0;
          return result;
        end
        if (core_state == CORE_UNSURE)
          result.either = 1;
        result.data = table_word(shadow_at(accept_edge), address, known);
        if (!known)
          result.mask = 0;
        return result;
      end
      if (!is_register(address)) begin
        result.resp = RESP_SLVERR;
        return result;
      end
      case (address)
        ADDR_ID: result.data = ID_VALUE;
        ADDR_CONTROL: result.data = {30'b0, pending, enable};
        ADDR_STATUS: begin
          result.data = {16'b0, 8'(swap_count), 4'b0, 1'b0, active_set, pending,
                         core_state == CORE_IN_RESET};
          // OVERFLOW is checked by the runs that cause it
          result.mask = 32'hFFFF_FFF7;
          if (core_state == CORE_UNSURE)
            result.mask[0] = 0;
        end
        ADDR_DECIMATION: result.data = decimation;
        ADDR_TAP_COUNT: result.data = tap_count;
        ADDR_CIC_SHIFT: result.data = cic_shift;
        ADDR_SCALE: result.data = scale;
        ADDR_CONFIG: begin
          result.data = mac_units;
          result.mask = 32'h3;
        end
        ADDR_BAND_SEL: result.data = band_sel[~active_set];
        ADDR_LANE_ROTATE: result.data = lane_rotate[~active_set];
        ADDR_NCO_FREQ_0: result.data = nco_freq[~active_set][0];
        ADDR_NCO_FREQ_1: result.data = nco_freq[~active_set][1];
        ADDR_NCO_PHASE_0: result.data = nco_phase[~active_set][0];
        ADDR_NCO_PHASE_1: result.data = nco_phase[~active_set][1];
        default: begin
          result.resp = RESP_SLVERR;
          result.mask = 32'hFFFF_FFFF;
        end
      endcase
      if (near_clear(core_edge)) begin
        if (address == ADDR_CONTROL)
          result.mask[1] = 0;
        if (address == ADDR_STATUS)
          result.mask[15:1] = 0;
      end
      if (near_swap(core_edge) && address >= ADDR_BAND_SEL)
        result.mask = 0;
      return result;
    endfunction

    // runs

    function void start_run(longint core_edge);
      run_start = core_edge;
      run_end = -1;
      running = 1;
      run_number++;
      word = 0;
      dp_set = active_set;
      first_output = 0;
      x_count = 0;
      output_count = 0;
      for (int c = 0; c < 2; c++) begin
        for (int l = 0; l < 4; l++)
          lo_previous[c][l] = 0;
        for (int q = 0; q < 2; q++) begin
          for (int k = 0; k < 10; k++)
            mix_history[c][q][k] = 0;
          for (int k = 0; k < 3; k++)
            integrator[c][q][k] = 0;
          comb_u[c][q] = 0;
          comb_c1[c][q] = 0;
          comb_c2[c][q] = 0;
        end
      end
    endfunction

    // the run takes words up to and including this edge
    function void stop_run(longint core_edge);
      if (running && run_end < 0)
        run_end = core_edge;
    endfunction

    function bit wants(longint core_edge);
      if (!running || core_edge < run_start)
        return 0;
      if (run_end >= 0 && core_edge > run_end) begin
        running = 0;
        return 0;
      end
      return 1;
    endfunction

    // one input word at its core edge
    function void feed(longint core_edge, bit [159:0] data, bit [3:0] valid);
      int period;
      int taps_set;
      bit [3:0] shadow_select;
      advance(core_edge);
      if (!wants(core_edge))
        return;
      if (core_edge != run_start + word)
        fail($sformatf("word %0d fed at edge %0d, run started at %0d", word, core_edge, run_start));
      period = boundary_period();

      // boundary decision
      if (pending && !swap_scheduled && word + 16 >= period && (word + 16) % period == 0) begin
        shadow_select = band_sel[~dp_set];
        if (request_edge < core_edge && valid[shadow_select[1:0]] && valid[shadow_select[3:2]]) begin
          swap_scheduled = 1;
          swap_word = word + 16;
          clear_edge = run_start + swap_word + 2 * period;
        end
      end
      if (swap_scheduled && word == swap_word) begin
        dp_set = ~dp_set;
        first_output = word / (2 * rate());
        swap_words.push_back(word);
      end

      for (int c = 0; c < 2; c++)
        mix_word(c, data, valid);

      if (word % rate() == rate() - 1) begin
        for (int c = 0; c < 2; c++)
          for (int q = 0; q < 2; q++)
            comb_stage(c, q);
        x_count++;
        if (x_count % 2 == 0)
          form_output(core_edge);
      end else begin
        for (int c = 0; c < 2; c++)
          for (int q = 0; q < 2; q++)
            integrate(c, q);
      end
      word++;
    endfunction

    function void mix_word(int c, bit [159:0] data, bit [3:0] valid);
      int band;
      int rotation;
      bit [31:0] raw [4];
      bit [31:0] lo;
      longint sample;
      longint mixed [2][4];
      band = channel_band(band_sel[dp_set], c);
      rotation = channel_band(lane_rotate[dp_set], c);
      for (int l = 0; l < 4; l++) begin
        raw[l] = lo_table[dp_set][word % 64][4 * c + l];
        if (!lo_known[dp_set][word % 64][4 * c + l])
          fail($sformatf("LO set %0d word %0d lane %0d read before it was written",
                         dp_set, word % 64, 4 * c + l));
      end
      for (int l = 0; l < 4; l++) begin
        lo = (l >= rotation) ? raw[l - rotation] : lo_previous[c][l - rotation + 4];
        sample = valid[band] ? sext(data[40 * band + 10 * l +: 10], 10) : 0;
        mixed[0][l] = rshift(sample * sext(lo[15:0], 16), 12);
        mixed[1][l] = rshift(sample * sext(lo[31:16], 16), 12);
      end
      for (int l = 0; l < 4; l++)
        lo_previous[c][l] = raw[l];

      // parallel-input comb, newest sample first
      for (int q = 0; q < 2; q++) begin
        for (int k = 9; k >= 4; k--)
          mix_history[c][q][k] = mix_history[c][q][k - 4];
        for (int l = 0; l < 4; l++)
          mix_history[c][q][3 - l] = mixed[q][l];
      end
    endfunction

    function longint comb_output(int c, int q);
      longint sum;
      sum = 0;
      for (int k = 0; k < 10; k++)
        sum += H4[k] * mix_history[c][q][k];
      return sum;
    endfunction

    function void integrate(int c, int q);
      integrator[c][q][0] = wrap47(integrator[c][q][0] + comb_output(c, q));
      integrator[c][q][1] = wrap47(integrator[c][q][1] + integrator[c][q][0]);
      integrator[c][q][2] = wrap47(integrator[c][q][2] + integrator[c][q][1]);
    endfunction

    function void comb_stage(int c, int q);
      longint u;
      longint c1;
      longint c2;
      longint c3;
      integrate(c, q);
      u = integrator[c][q][2];
      c1 = wrap47(u - comb_u[c][q]);
      c2 = wrap47(c1 - comb_c1[c][q]);
      c3 = wrap47(c2 - comb_c2[c][q]);
      comb_u[c][q] = u;
      comb_c1[c][q] = c1;
      comb_c2[c][q] = c2;
      if (q == 0)
        x_re[c][x_count % 256] = sat(rshift(c3, 3 * decimation + cic_shift), 16);
      else
        x_im[c][x_count % 256] = sat(rshift(c3, 3 * decimation + cic_shift), 16);
    endfunction

    function void form_output(longint core_edge);
      longint n;
      longint rotated_re [2];
      longint rotated_im [2];
      longint sum_re;
      longint sum_im;
      longint product_re;
      longint product_im;
      bit [15:0] pr;
      bit [15:0] pi;
      n = x_count / 2 - 1;
      for (int c = 0; c < 2; c++)
        rotate_output(c, n, rotated_re[c], rotated_im[c]);
      sum_re = rotated_re[0] + rotated_re[1];
      sum_im = rotated_im[0] + rotated_im[1];
      product_re = sat(rshift(sum_re * scale, 16), 16);
      product_im = sat(rshift(sum_im * scale, 16), 16);
      pr = product_re[15:0];
      pi = product_im[15:0];
      if (output_count % 2 == 0)
        half_word = {pi, pr};
      else begin
        out_words.push_back({pi, pr, half_word});
        out_edges.push_back(core_edge);
        out_runs.push_back(run_number);
      end
      output_count++;
    endfunction

    function void rotate_output(int c, longint n, output longint yr, output longint yi);
      longint acc_re;
      longint acc_im;
      longint j;
      longint h_re;
      longint h_im;
      longint a;
      longint b;
      longint nc;
      longint ns;
      longint table_c;
      longint table_s;
      bit [31:0] phase;
      bit [31:0] entry;
      int taps;
      taps = tap_number();
      acc_re = 0;
      acc_im = 0;
      for (int t = 0; t < taps; t++) begin
        j = 2 * n + 1 - t;
        if (!tap_known[dp_set][c][t])
          fail($sformatf("tap set %0d channel %0d tap %0d read before it was written", dp_set, c, t));
        if (j < 0)
          continue;
        h_re = sext(tap_table[dp_set][c][t][15:0], 16);
        h_im = sext(tap_table[dp_set][c][t][31:16], 16);
        acc_re += h_re * x_re[c][j % 256] - h_im * x_im[c][j % 256];
        acc_im += h_re * x_im[c][j % 256] + h_im * x_re[c][j % 256];
      end
      a = sat(rshift(acc_re, 15), 18);
      b = sat(rshift(acc_im, 15), 18);

      phase = nco_phase[dp_set][c] + 32'(n - first_output) * nco_freq[dp_set][c];
      entry = nco_table[phase[29:22]];
      if (!nco_known[phase[29:22]])
        fail($sformatf("NCO entry %0d read before it was written", phase[29:22]));
      table_c = sext(entry[15:0], 16);
      table_s = sext(entry[31:16], 16);
      case (phase[31:30])
        2'd0: begin nc = table_c; ns = table_s; end
        2'd1: begin nc = neg16(table_s); ns = table_c; end
        2'd2: begin nc = neg16(table_c); ns = neg16(table_s); end
        default: begin nc = table_s; ns = neg16(table_c); end
      endcase
      yr = sat(rshift(a * nc - b * ns, 15), 18);
      yi = sat(rshift(a * ns + b * nc, 15), 18);
    endfunction

  endclass

  // FIFO clear after an acq reset
  localparam int CLEAR_REQUEST_ACQ_EDGE = 2;
  localparam int CLEAR_WITHDRAW_ACQ_EDGE = 9;
  localparam int CLEAR_LONG_ACQ_CYCLES = 16;
  localparam int OVERFLOW_CLEAR_CYCLES = 2;
  localparam int OVERFLOW_SET_CYCLES = 4;

  typedef enum int {ENTRY_WRITTEN, ENTRY_DROPPED, ENTRY_EITHER} entry_t;

  // Each edge given is the first core edge after an acq_clk edge of the handshake,
  // and the synchronizer may take it one edge later.
  class ddc_fifo_clear;

    longint drop_from;
    longint write_from;

    function void request(longint core_edge);
      drop_from = core_edge + 2;
    endfunction

    function void withdraw(longint core_edge);
      write_from = core_edge + 3;
    endfunction

    function entry_t entry(longint core_edge);
      if (core_edge < drop_from || core_edge > write_from)
        return ENTRY_WRITTEN;
      if (core_edge == drop_from || core_edge == write_from)
        return ENTRY_EITHER;
      return ENTRY_DROPPED;
    endfunction

    // STATUS.OVERFLOW in a read answered at this edge, the first drop being at one of two edges
    function bit overflow_read(longint drop_early, longint drop_late, longint response_edge, output bit value);
      value = response_edge >= drop_late + OVERFLOW_SET_CYCLES;
      return response_edge <= drop_early + OVERFLOW_CLEAR_CYCLES || value;
    endfunction

  endclass

  // expected stream against the words seen on the port
  class ddc_scoreboard;

    int        errors;
    int        accepted;
    int        gaps;
    int        next;
    int        gap_credit;
    bit        start_gap_run [int];
    int        run_seen [int];
    int        run_limit [int];
    bit [63:0] words [$];
    longint    edges [$];
    int        runs [$];
    longint    latency_min;
    longint    latency_max;
    int        latency_count;

    function new();
      errors = 0;
      accepted = 0;
      gaps = 0;
      next = 0;
      gap_credit = 0;
      latency_reset();
    endfunction

    function void latency_reset();
      latency_min = 1 << 30;
      latency_max = -1;
      latency_count = 0;
    endfunction

    function void collect(ddc_model model);
      while (model.out_words.size() > 0) begin
        words.push_back(model.out_words.pop_front());
        edges.push_back(model.out_edges.pop_front());
        runs.push_back(model.out_runs.pop_front());
      end
    endfunction

    function void allow_start_gap(int run);
      start_gap_run[run] = 1;
    endfunction

    // after a reset a run may still deliver a few words, and no more
    function void close_run(int run, int extra);
      run_limit[run] = (run_seen.exists(run) ? run_seen[run] : 0) + extra;
    endfunction

    // the presented beat is dropped
    function void drop_next();
      if (next < words.size())
        next++;
    endfunction

    function int find(bit [63:0] seen, int from, int to);
      for (int k = from; k < to && k < words.size(); k++)
        if (words[k] == seen)
          return k;
      return -1;
    endfunction

    function int run_end_index(int from);
      int k;
      k = from;
      while (k < words.size() && runs[k] == runs[from])
        k++;
      return k;
    endfunction

    // a word seen on the stream at a core edge; returns its index or -1
    function int observe(bit [63:0] seen, longint core_edge);
      int match;
      int limit;
      match = -1;
      if (next < words.size() && words[next] == seen)
        match = next;
      else if (next < words.size() && gap_credit > 0) begin
        match = find(seen, next + 1, run_end_index(next));
        if (match >= 0) begin
          gap_credit--;
          gaps++;
        end
      end
      if (match < 0) begin
        // the tail of an ended run may be lost, then a newer run starts at its word 0
        limit = (next < words.size()) ? run_end_index(next) : words.size();
        while (limit < words.size() && match < 0) begin
          if (words[limit] == seen)
            match = limit;
          else if (start_gap_run.exists(runs[limit])) begin
            match = find(seen, limit, run_end_index(limit));
            if (match >= 0)
              gaps++;
          end
          limit = run_end_index(limit);
        end
      end
      if (match < 0) begin
        errors++;
        if (next < words.size())
          $display("ERROR: stream word %0d at edge %0d: seen %016h, expected %016h (run %0d, formed at edge %0d)",
                   accepted, core_edge, seen, words[next], runs[next], edges[next]);
        else
          $display("ERROR: stream word %0d at edge %0d: seen %016h, no word expected", accepted, core_edge, seen);
        return -1;
      end
      if (run_limit.exists(runs[match]) &&
          (run_seen.exists(runs[match]) ? run_seen[runs[match]] : 0) >= run_limit[runs[match]]) begin
        errors++;
        $display("ERROR: stream word %0d at edge %0d: stale word %016h of run %0d after its reset",
                 accepted, core_edge, seen, runs[match]);
      end
      run_seen[runs[match]] = run_seen.exists(runs[match]) ? run_seen[runs[match]] + 1 : 1;
      if (core_edge - edges[match] < latency_min)
        latency_min = core_edge - edges[match];
      if (core_edge - edges[match] > latency_max)
        latency_max = core_edge - edges[match];
      latency_count++;
      next = match + 1;
      accepted++;
      return match;
    endfunction

    // words of the newest run that are overdue at this edge
    function int overdue(longint core_edge, longint bound);
      int count;
      int last_run;
      count = 0;
      if (words.size() == 0)
        return 0;
      last_run = runs[words.size() - 1];
      for (int k = next; k < words.size(); k++)
        if (runs[k] == last_run && edges[k] + bound < core_edge)
          count++;
      return count;
    endfunction

  endclass

endpackage
