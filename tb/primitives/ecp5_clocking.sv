// Behavioural models of the ECP5 clocking and output primitives, with lock times and divider phases drawn per run

// The models keep every port and parameter of the primitives, compare string
// parameters with literals of other lengths, and are behavioural: blocking
// assignments in clocked processes, start values, run-time delays and
// resets that are also read as levels.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
/* verilator lint_off WAITCONST */
/* verilator lint_off SYNCASYNCNET */
`timescale 1ps / 1ps

package ecp5_sim;

  // Reference level as the testbench drives it, read only by a faulty CLKDIVF
  bit reference_level;

  // A CLKDIVF selected by +clkdivf_wrong misbehaves only while this is set
  bit divider_fault_on = 1'b1;

  // Port clock's delay after the CLKDIVF, and the peak jitter of the
  // reference against the port clock. The PLL does not follow that jitter, so
  // it is put on the port clock's edges. Both may be changed between relocks.
  realtime port_insertion = 100.0;
  realtime reference_jitter = 0.0;

  function automatic void set_reference(input bit level);
    reference_level = level;
  endfunction

  // Icarus takes no package variable as an assignment target outside the package
  function automatic void set_port_insertion(input realtime value);
    port_insertion = value;
  endfunction

  function automatic void set_reference_jitter(input realtime value);
    reference_jitter = value;
  endfunction

  function automatic longint unsigned run_seed();
    longint unsigned value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  // splitmix64 finalizer
  function automatic longint unsigned scramble(longint unsigned value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic longint unsigned name_hash(string name);
    longint unsigned hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++) begin
      hash = hash ^ longint'(name[i]);
      hash = hash * 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  // Draw number count of the named instance, in [0, range)
  function automatic int unsigned draw(string name, int unsigned count, int unsigned range);
    longint unsigned value;
    value = scramble(run_seed() ^ name_hash(name) ^ scramble(longint'(count)));
    return int'(value % longint'(range));
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Fault knob: +NAME=TEXT selects every instance whose path contains TEXT
  function automatic bit selected(string knob, string path);
    string text;
    if (!$value$plusargs({knob, "=%s"}, text)) return 1'b0;
    return contains(path, text);
  endfunction

endpackage

// PLL. Outputs follow every divided input edge with a fixed insertion delay,
// so they track drift exactly. Outputs slower than the feedback output start
// at a drawn feedback edge on every lock. LOCK rises a drawn time after the
// input becomes steady. When the input stops, the outputs coast for a drawn
// 0.2 to 1 us and stop low, and LOCK falls after a drawn 4 to 300 missing
// input edges, so it may outlast the outputs.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Clock-tree insertion delay. It puts the edge clock's rising edges 1.1 ns
  // after the reference's, so a port clock on the right edge samples the
  // reference high, as the board is set up for.
  localparam realtime INSERTION = 1100.0;

  localparam int FEEDBACK_DIV =
      FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV  :
      FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
      FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam int FEEDBACK_CPHASE =
      FEEDBK_PATH == "CLKOS"  ? CLKOS_CPHASE  :
      FEEDBK_PATH == "CLKOS2" ? CLKOS2_CPHASE :
      FEEDBK_PATH == "CLKOS3" ? CLKOS3_CPHASE : CLKOP_CPHASE;

  // VCO half periods per divided input period
  localparam int TICKS = 2 * CLKFB_DIV * FEEDBACK_DIV;

  int divide [4];
  int cphase [4];
  bit enabled [4];
  logic [3:0] clocks = '0;
  logic locked = 1'b0;

  assign CLKOP    = clocks[0];
  assign CLKOS    = clocks[1];
  assign CLKOS2   = clocks[2];
  assign CLKOS3   = clocks[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  string path;
  int unsigned draws = 0;

  // Input edges
  int unsigned input_edges = 0;
  int unsigned anchors = 0;
  realtime anchor_time = 0;
  realtime anchor_period = 0;
  realtime last_period = 0;
  bit steady = 1'b0;

  always @(posedge CLKI) begin
    input_edges = input_edges + 1;
    if (input_edges % CLKI_DIV == 0) begin
      if (anchor_time > 0) begin
        anchor_period = $realtime - anchor_time;
        if (last_period > 0 && anchor_period > 0.99 * last_period && anchor_period < 1.01 * last_period)
          steady = 1'b1;
        last_period = anchor_period;
      end
      anchor_time = $realtime;
      anchors = anchors + 1;
    end
  end

  // Output generation
  int offset [4];
  longint tick;
  int index;
  int misses;
  int unsigned used;
  realtime base;
  realtime period;
  realtime target;
  realtime lock_at;
  realtime coast_limit;
  int lock_misses;

  initial begin
    path = $sformatf("%m");
    divide = '{CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV};
    cphase = '{CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE};
    enabled = '{CLKOP_ENABLE == "ENABLED", CLKOS_ENABLE == "ENABLED",
                CLKOS2_ENABLE == "ENABLED", CLKOS3_ENABLE == "ENABLED"};

    forever begin
      wait (steady && RST !== 1'b1);

      // New lock with drawn divider phases and lock time
      for (int k = 0; k < 4; k++) begin
        offset[k] = 2 * (cphase[k] - FEEDBACK_CPHASE);
        if (divide[k] > FEEDBACK_DIV) begin
          offset[k] = offset[k] + 2 * FEEDBACK_DIV * int'(ecp5_sim::draw(path, draws, divide[k] / FEEDBACK_DIV));
          draws = draws + 1;
        end
      end
      lock_at = $realtime + 2.0e6 + 1000.0 * real'(ecp5_sim::draw(path, draws, 10000));
      coast_limit = 200.0e3 + 100.0 * real'(ecp5_sim::draw(path, draws + 1, 8000));
      lock_misses = 4 + int'(ecp5_sim::draw(path, draws + 2, 297));
      draws = draws + 3;
      used = anchors;
      base = anchor_time + INSERTION;
      period = anchor_period;
      tick = 0;
      index = 0;
      misses = 0;

      while (1) begin
        target = base + real'(index) * period / real'(TICKS);
        if (target > $realtime) #(target - $realtime);
        if (RST === 1'b1) break;

        for (int k = 0; k < 4; k++)
          if (enabled[k])
            clocks[k] = ((tick - longint'(offset[k])) % longint'(2 * divide[k]) + longint'(2 * divide[k]))
                        % longint'(2 * divide[k]) < longint'(divide[k]);
        tick = tick + 1;
        index = index + 1;

        if (!locked && misses == 0 && $realtime >= lock_at) locked = 1'b1;

        if (index == TICKS) begin
          index = 0;
          if (anchors != used) begin
            if (misses > 0) lock_at = $realtime + 2.0e6 + 1000.0 * real'(ecp5_sim::draw(path, draws, 10000));
            draws = draws + 1;
            used = anchors;
            base = anchor_time + INSERTION;
            period = anchor_period;
            misses = 0;
          end else begin
            base = base + period;
            misses = misses + 1;
            if (misses >= lock_misses) locked = 1'b0;
            if (real'(misses) * period > coast_limit) break;
          end
        end
      end

      // Input gone or reset, LOCK held for the rest of its drawn misses
      clocks = '0;
      if (locked && RST !== 1'b1 && lock_misses > misses) #((lock_misses - misses) * period);
      locked = 1'b0;
      steady = 1'b0;
      last_period = 0;
      anchor_time = 0;
      wait (RST !== 1'b1);
    end
  end

endmodule

// Edge-clock synchronizer. STOP is taken on falling edges of ECLKI, so the
// output stops and restarts in its low phase. The restart comes a drawn two to
// four edges after STOP falls, one more on an instance selected by
// +eclksync_late.
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  string path;
  int unsigned draws = 0;
  bit late;
  logic enable = 1'b0;
  bit counting = 1'b0;
  int remaining = 0;

  initial begin
    path = $sformatf("%m");
    late = ecp5_sim::selected("eclksync_late", path);
  end

  always @(negedge ECLKI) begin
    if ((STOP === 1'b1) == enable) begin
      if (!counting) begin
        counting = 1'b1;
        if (STOP === 1'b1) remaining = 2;
        else begin
          remaining = 2 + int'(ecp5_sim::draw(path, draws, 3)) + int'(late);
          draws = draws + 1;
        end
      end
      remaining = remaining - 1;
      if (remaining == 0) begin
        enable = !(STOP === 1'b1);
        counting = 1'b0;
      end
    end else begin
      counting = 1'b0;
    end
  end

  assign ECLKO = ECLKI & enable;

endmodule

// Clock divider, DIV "2.0" only. After RST the first output edge falls on the
// first or second rising input edge, drawn. An ALIGNWD rising edge holds the
// output for one input cycle. An instance selected by +clkdivf_wrong always
// starts on an edge that samples the reference low and slips by two cycles,
// so its phase can never be corrected, while ecp5_sim::divider_fault_on is
// set at its reset. The output follows after ecp5_sim::port_insertion
// (+port_insertion_ps), each edge moved by a uniform draw within
// ecp5_sim::reference_jitter (+reference_jitter_ps).
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // imported by name, because Icarus refuses a package-qualified call as a statement
  import ecp5_sim::set_port_insertion;
  import ecp5_sim::set_reference_jitter;

  string path;
  int unsigned draws = 0;
  bit wrong, faulty;
  logic divided = 1'b0;
  bit started = 1'b0;
  bit drawn = 1'b0;
  int start_wait = 0;
  int hold = 0;
  logic align_previous = 1'b0;

  initial begin
    int value;
    path = $sformatf("%m");
    wrong = ecp5_sim::selected("clkdivf_wrong", path);
    faulty = wrong && ecp5_sim::divider_fault_on;
    if ($value$plusargs("port_insertion_ps=%d", value)) set_port_insertion($itor(value));
    if ($value$plusargs("reference_jitter_ps=%d", value)) set_reference_jitter($itor(value));
    if (DIV != "2.0") $fatal(1, "%s: CLKDIVF model supports DIV 2.0 only", path);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST === 1'b1) begin
      divided = 1'b0;
      started = 1'b0;
      hold = 0;
      faulty = wrong && ecp5_sim::divider_fault_on;
      drawn = 1'b0;
    end else begin
      // The start is drawn at the first edge after a release or after time
      // zero. RST may already be high at time zero, which gives no rising
      // edge, and it then draws exactly as a rising RST does.
      if (!drawn) begin
        start_wait = int'(ecp5_sim::draw(path, draws, 2));
        draws = draws + 1;
        drawn = 1'b1;
      end

      if (ALIGNWD === 1'b1 && align_previous !== 1'b1) hold = hold + (faulty ? 2 : 1);
      align_previous = ALIGNWD;

      if (!started) begin
        if (faulty ? ecp5_sim::reference_level == 1'b0 : start_wait == 0) begin
          started = 1'b1;
          divided = 1'b1;
        end else begin
          start_wait = start_wait - 1;
        end
      end else if (hold > 0) begin
        hold = hold - 1;
      end else begin
        divided = !divided;
      end
    end
  end

  // Insertion and jitter, as a transport delay. Each edge gets a thread of
  // its own with the level it carries, because an intra-assignment delay
  // longer than a half period took the level at the end of the delay.
  logic out = 1'b0;
  int unsigned jitter_draws = 0;

  always @(divided) begin : launch
    realtime delay;
    logic level;
    level = divided;
    delay = ecp5_sim::port_insertion;
    if (ecp5_sim::reference_jitter > 0) begin
      delay = delay + ecp5_sim::reference_jitter
                      * (real'(ecp5_sim::draw({path, ".jitter"}, jitter_draws, 2001)) / 1000.0 - 1.0);
      jitter_draws = jitter_draws + 1;
    end
    // Delays of a few ps after the jitter stopped the simulator with a
    // missed time slot, so the insertion must stay clear of the jitter.
    if (ecp5_sim::port_insertion < ecp5_sim::reference_jitter + 10.0)
      $fatal(1, "%s: port insertion %0.0f ps within 10 ps of the jitter", path, ecp5_sim::port_insertion);
    fork
      send_edge(level, delay);
    join_none
  end

  task automatic send_edge(input logic level, input realtime delay);
    #(delay) out = level;
  endtask

  assign CDIVX = out;

endmodule

// Glitch-free edge-clock select. The old clock is cut in its low phase and
// the new one is passed from its next falling edge.
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  logic selected = 1'b0;
  logic gate = 1'b0;

  initial begin
    selected = SEL === 1'b1;
    gate = 1'b1;
    forever begin
      wait ((SEL === 1'b1) != selected);
      if (selected ? CLK1 === 1'b1 : CLK0 === 1'b1) begin
        if (selected) @(negedge CLK1);
        else          @(negedge CLK0);
      end
      gate = 1'b0;
      if (selected) @(negedge CLK0);
      else          @(negedge CLK1);
      selected = !selected;
      gate = 1'b1;
    end
  end

  assign ECSOUT = gate & (selected ? CLK1 : CLK0);

endmodule

// Global clock buffer with enable, taken in the low phase
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  logic enable = 1'b0;

  always @(CLKI or CE)
    if (CLKI !== 1'b1) enable = CE === 1'b1;

  assign CLKO = CLKI & enable;

endmodule

// 4:1 output gearbox. D0 to D3 are taken at the rising SCLK edge and leave on
// the following SCLK cycle, D0 first, one per ECLK edge. A rising ECLK edge
// that finds SCLK low loads the word, and a falling edge that finds SCLK high
// loads the D1 and D3 pair, so the gearbox decodes its bit time from the SCLK
// level. On instances selected by +sclk_lag, SCLK and the word reach the
// gearbox +sclk_lag_ps later than ECLK, as at the bank far from the divider.
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  logic [3:0] held = '0;
  logic [3:0] word = '0;
  logic [1:0] odd = '0;
  logic out = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) held <= '0;
    else              held <= {D3, D2, D1, D0};

  // port clock lag at this bank
  realtime lag = 0;

  initial begin
    int value;
    if (ecp5_sim::selected("sclk_lag", $sformatf("%m")) && $value$plusargs("sclk_lag_ps=%d", value)) begin
      if (value < 0 || value > 6000) $fatal(1, "%m: sclk_lag_ps %0d outside 0 to 6000", value);
      lag = value;
    end
  end

  // History of SCLK and the word it took, read back lag ps late at each ECLK
  // edge. Verilator evaluates the right side of an intra-assignment delay when
  // the delay ends, so a delayed copy of SCLK would be wrong.
  localparam int DEPTH = 16;
  realtime    history_time [DEPTH];
  logic       history_sclk [DEPTH];
  logic [3:0] history_word [DEPTH];
  int         history_next = 0;

  initial
    for (int k = 0; k < DEPTH; k++) begin
      history_time[k] = -1.0;
      history_sclk[k] = 1'b0;
      history_word[k] = '0;
    end

  always @(SCLK or held) begin
    history_time[history_next] = $realtime;
    history_sclk[history_next] = SCLK === 1'b1;
    history_word[history_next] = held;
    history_next = (history_next + 1) % DEPTH;
  end

  // A task rather than a void function with outputs, which Icarus refuses
  task automatic look_back(output logic sclk_level, output logic [3:0] word_level);
    int index;
    sclk_level = SCLK === 1'b1;
    word_level = held;
    if (lag == 0) return;
    sclk_level = 1'b0;
    word_level = '0;
    for (int k = 1; k <= DEPTH; k++) begin
      index = (history_next - k + DEPTH) % DEPTH;
      if (history_time[index] >= 0 && history_time[index] <= $realtime - lag) begin
        sclk_level = history_sclk[index];
        word_level = history_word[index];
        break;
      end
    end
  endtask

  logic       rise_sclk, fall_sclk;
  logic [3:0] rise_word, fall_word;

  always @(posedge ECLK or posedge RST)
    if (RST === 1'b1) begin
      word = '0;
      odd = '0;
      out = 1'b0;
    end else begin
      look_back(rise_sclk, rise_word);
      if (rise_sclk !== 1'b1) begin
        word = rise_word;
        out = word[0];
      end else begin
        out = word[2];
      end
    end

  // The pair is reloaded only while SCLK is high, so with SCLK more than half
  // an ECLK period late bit time 1 carries the previous word's D3.
  always @(negedge ECLK)
    if (RST !== 1'b1) begin
      look_back(fall_sclk, fall_word);
      if (fall_sclk === 1'b1) begin
        odd = {word[3], word[1]};
        out = word[1];
      end else begin
        out = odd[1];
      end
    end

  assign Q = out;

endmodule

// 1:2 input register. Both samples are taken into the SCLK domain at the
// next rising edge, so Q0 shows a rising-edge sample one cycle after it.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  logic rise = 1'b0;
  logic fall = 1'b0;
  logic [1:0] out = '0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) begin
      rise <= 1'b0;
      out  <= '0;
    end else begin
      rise <= D;
      out  <= {fall, rise};
    end

  always @(negedge SCLK or posedge RST)
    if (RST === 1'b1) fall <= 1'b0;
    else              fall <= D;

  assign Q0 = out[0];
  assign Q1 = out[1];

endmodule

// 2:1 output register, D0 in the high phase of SCLK and D1 in the low phase
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  logic [1:0] held = '0;

  always @(posedge SCLK or posedge RST)
    if (RST === 1'b1) held <= '0;
    else              held <= {D1, D0};

  assign Q = SCLK === 1'b1 ? held[0] : held[1];

endmodule

// I/O buffer as yosys instantiates it
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : input_buffer
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_buffer
    assign B = T === 1'b1 ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_buffer
    assign B = T === 1'b1 ? 1'bz : I;
    assign O = B;
  end

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */
/* verilator lint_on WAITCONST */
/* verilator lint_on SYNCASYNCNET */
