// ============================================================================
// rpn_tb_spec_sink.sv  Result stream sink and bit-exact checker
// ============================================================================
module rpn_tb_spec_sink
  import rpn_tb_pkg::*;
#(
  parameter real DRIVE_DELAY = 1.0,
  parameter int  DEPTH       = 1 << 15
) (
  input  logic        rd_clk,
  input  logic        port_blocked,    // output stage is in reset
  input  logic        port_active,     // reset has acted and is released

  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  input  logic        tuser,
  output logic        tready
);

  // ==========================================================================
  // Expected beats
  // ==========================================================================
  // One word per beat: {tuser, tlast, tdata}. The top nibble marks words that
  // the file did not fill.
  logic [71:0] beats [DEPTH];
  int          beat_count   = 0;
  int          next_beat    = 0;
  bit          comparing    = 0;

  // Frame position and counts
  int          frame_beat   = 0;
  int          frame_start  = 0;
  longint      accepted     = 0;
  longint      data_beats   = 0;
  int          frames       = 0;
  int          aborted      = 0;

  // A frame may be closed early with tuser while abort_allowed is set. The
  // closing beat is all zeros, comes at frame beat abort_at when that is set,
  // and moves the next expected beat to abort_resume.
  bit          abort_allowed = 0;
  int          abort_at      = -1;
  int          abort_resume  = 0;
  bit          abort_seen    = 0;

  // Ready pattern
  int          ready_percent = 100;
  int          hold_at       = -1;     // frame beat that starts a hold
  int          hold_cycles   = 0;      // < 0: until release_hold
  bit          holding       = 0;
  int          hold_left     = 0;
  logic [31:0] random_state  = 32'h2545_F491;

  longint      cycle_count   = 0;

  initial begin
    int seed;
    tready = 1'b0;
    seed   = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h0001_0193);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  end

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic load(input string file_name, input int count);
    if (count < 0 || count >= DEPTH) begin
      fail($sformatf("expected beats %s: count %0d out of range", file_name, count));
    end
    for (int i = 0; i < DEPTH; i++) begin
      beats[i] = {4'hF, 68'h0};
    end
    if (count > 0) begin
      $readmemh(file_name, beats);
    end
    for (int i = 0; i < count; i++) begin
      if (beats[i][71:68] != 4'h0) begin
        fail($sformatf("expected beats %s: beat %0d missing", file_name, i));
      end
    end
    if (beats[count][71:68] != 4'hF) begin
      fail($sformatf("expected beats %s: more than %0d beats", file_name, count));
    end
    beat_count  = count;
    next_beat   = 0;
    frame_start = 0;
    frame_beat  = 0;
    frames      = 0;
    comparing   = 1;
    note($sformatf("expected beats %s: %0d beats", file_name, count));
  endtask

  // Stop comparing data; protocol checks go on
  task automatic protocol_only();
    comparing = 0;
  endtask

  // After a reset of the output stage the held frame starts again at bin 0
  task automatic restart_frame();
    next_beat  = frame_start;
    frame_beat = 0;
  endtask

  task automatic hold(input int at_beat, input int cycles);
    hold_at      = at_beat;
    hold_cycles  = cycles;
  endtask

  task automatic release_hold();
    hold_at     = -1;
    holding     = 0;
    hold_cycles = 0;
  endtask

  task automatic wait_beats(input int count, input longint limit_cycles);
    longint start_cycle;
    start_cycle = cycle_count;
    while (next_beat < count) begin
      @(posedge rd_clk);
      if (cycle_count - start_cycle > limit_cycles) begin
        fail($sformatf("result stream: %0d of %0d beats after %0d rd_clk cycles",
                       next_beat, count, limit_cycles));
      end
    end
  endtask

  // ==========================================================================
  // Monitor
  // ==========================================================================
  logic        held_valid  = 1'b0;
  logic [65:0] held_beat   = '0;
  bit          was_blocked = 0;

  always @(posedge rd_clk) begin
    cycle_count++;

    if (port_blocked) begin
      if (tvalid || tlast || tuser) begin
        fail($sformatf("m_axis_spec tvalid %0b tlast %0b tuser %0b while the output stage is in reset",
                       tvalid, tlast, tuser));
      end
      held_valid = 1'b0;

      // a held spectrum is sent again from bin 0 after the reset
      if (!was_blocked && frame_beat != 0) begin
        note($sformatf("output stage reset at frame beat %0d", frame_beat));
        restart_frame();
      end
    end else if (port_active) begin
      // beat waits unchanged for its handshake
      if (held_valid && !tvalid) begin
        fail($sformatf("m_axis_spec_tvalid dropped without a handshake at frame beat %0d", frame_beat));
      end
      if (held_valid && {tuser, tlast, tdata} != held_beat) begin
        fail($sformatf("m_axis_spec beat changed while stalled at frame beat %0d: %0b %0b %016h, held %0b %0b %016h",
                       frame_beat, tuser, tlast, tdata, held_beat[65], held_beat[64], held_beat[63:0]));
      end
      held_valid = tvalid && !tready;
      held_beat  = {tuser, tlast, tdata};

      if (tvalid && tready) begin
        accept_beat();
      end
    end else begin
      held_valid = 1'b0;
    end

    was_blocked = port_blocked;
    drive_ready();
  end

  task automatic accept_beat();
    logic [71:0] want;

    accepted++;

    // closing beat of an aborted frame
    if (tuser) begin
      if (!abort_allowed) begin
        fail($sformatf("m_axis_spec_tuser set at frame beat %0d with no reset of the clk domain", frame_beat));
      end
      if (!tlast || tdata != 64'h0) begin
        fail($sformatf("closing beat at frame beat %0d: tlast %0b tdata %016h, expected 1 and zero",
                       frame_beat, tlast, tdata));
      end
      if (abort_at >= 0 && frame_beat != abort_at) begin
        fail($sformatf("aborted frame closed at frame beat %0d, expected %0d", frame_beat, abort_at));
      end
      note($sformatf("aborted frame closed at frame beat %0d", frame_beat));
      aborted++;
      abort_seen    = 1;
      abort_allowed = 0;
      frame_beat    = 0;
      next_beat     = abort_resume;
      frame_start   = abort_resume;
      return;
    end

    data_beats++;
    if (tlast != (frame_beat == FRAME_BEATS - 1)) begin
      fail($sformatf("m_axis_spec_tlast %0b at frame beat %0d", tlast, frame_beat));
    end

    if (comparing) begin
      if (next_beat >= beat_count) begin
        fail($sformatf("result beat %0d beyond the %0d expected: %016h", next_beat, beat_count, tdata));
      end
      want = beats[next_beat];
      if ({tuser, tlast, tdata} != want[65:0]) begin
        fail($sformatf("result beat %0d (frame %0d bin %0d): got tuser %0b tlast %0b %016h, expected %0b %0b %016h",
                       next_beat, frames, frame_beat, tuser, tlast, tdata, want[65], want[64], want[63:0]));
      end
    end
    next_beat++;

    if (tlast) begin
      frames++;
      frame_beat  = 0;
      frame_start = next_beat;
    end else begin
      frame_beat++;
    end
  endtask

  // ==========================================================================
  // Ready
  // ==========================================================================
  task automatic drive_ready();
    logic ready_next;

    if (hold_at >= 0 && !holding && frame_beat == hold_at) begin
      holding      = 1;
      hold_left    = hold_cycles;
    end
    if (holding && hold_cycles >= 0) begin
      if (hold_left == 0) begin
        holding = 0;
        hold_at = -1;
      end else begin
        hold_left--;
      end
    end

    if (holding) begin
      ready_next = 1'b0;
    end else if (ready_percent >= 100) begin
      ready_next = 1'b1;
    end else begin
      ready_next = (next_random() % 100) < ready_percent;
    end
    #(DRIVE_DELAY);
    tready = ready_next;
  endtask

endmodule
