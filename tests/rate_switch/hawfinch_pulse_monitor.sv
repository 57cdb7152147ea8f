`timescale 1ns / 1fs

// High and low phases of one lane-clock pin, judged against half a clk_a period.
module hawfinch_pulse_monitor #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic judged,                   // from the end of the power-up reset
  input logic steady,                   // clk_a alone, before the first switch
  input logic done
);

  localparam longint HALF_A_FS = 452_100;
  localparam int STEADY_PULSES = 200;
  localparam int MAX_MESSAGES = 10;
  localparam longint NONE = 64'h7fff_ffff_ffff_ffff;

  // The pin's steady clk_a pulses give each phase its limit. The tree delays rising and falling
  // edges differently, so a steady pulse at a pin is half a clk_a period plus or minus that
  // distortion. A phase that the pin shortens is judged against its own steady shortest, and
  // one that it lengthens against half a clk_a period.
  longint steady_high_fs = NONE;
  longint steady_low_fs = NONE;
  longint shortest_high_fs = NONE;
  longint shortest_low_fs = NONE;
  int steady_pulses = 0;
  int pulses = 0;
  int failures = 0;

  longint last_edge_fs = 0;
  bit edge_seen = 0;

  // An integer cast of $realtime gives whole units of time in one simulator, so the time is
  // taken into a real first.
  function automatic longint now_fs();
    real now;
    now = $realtime;
    return longint'(now * 1.0e6);
  endfunction

  function automatic longint limit_fs(bit high);
    longint steady_fs;
    steady_fs = high ? steady_high_fs : steady_low_fs;
    return (steady_fs < HALF_A_FS) ? steady_fs : HALF_A_FS;
  endfunction

  function automatic string ps(longint value_fs);
    return (value_fs == NONE) ? "none" : $sformatf("%0.3f", value_fs / 1000.0);
  endfunction

  function automatic string phase_name(bit high);
    if (high)
      return "high";
    return "low";
  endfunction

  function automatic void fail(string text);
    failures++;
    if (failures <= MAX_MESSAGES)
      $display("BENCH FAIL time %0.6f ns: %s %s", $realtime, PIN, text);
  endfunction

  always @(clock) begin : watch
    longint now;
    longint width;
    bit high;
    now = now_fs();
    width = now - last_edge_fs;
    high = (clock === 1'b0);
    if (judged && clock !== 1'b0 && clock !== 1'b1)
      fail($sformatf("is %b", clock));
    else if (judged && edge_seen) begin
      if (steady) begin
        steady_pulses++;
        if (high && width < steady_high_fs)
          steady_high_fs = width;
        if (!high && width < steady_low_fs)
          steady_low_fs = width;
      end else begin
        pulses++;
        if (high && width < shortest_high_fs)
          shortest_high_fs = width;
        if (!high && width < shortest_low_fs)
          shortest_low_fs = width;
        if (width < limit_fs(high))
          fail($sformatf("%s pulse of %s ps, under its limit of %s ps", phase_name(high), ps(width),
                         ps(limit_fs(high))));
      end
    end
    last_edge_fs = now;
    edge_seen = judged && (clock === 1'b0 || clock === 1'b1);
  end

  always @(posedge done) begin
    if (steady_pulses < STEADY_PULSES)
      fail($sformatf("saw %0d steady clk_a pulses, fewer than %0d", steady_pulses, STEADY_PULSES));
    if (pulses == 0)
      fail("saw no pulse after the first switch");
    $display("pulse %s shortest high %s low %s ps, steady clk_a high %s low %s ps, limit high %s low %s ps, %0d pulses",
             PIN, ps(shortest_high_fs), ps(shortest_low_fs), ps(steady_high_fs), ps(steady_low_fs),
             ps(limit_fs(1)), ps(limit_fs(0)), pulses);
  end

endmodule
