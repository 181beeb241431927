// ----------------------------------------------------------------------------
// ffd_reset_sweep_tb.sv : minimum-length resets through every crossing cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ffd_reset_sweep_tb;

  import ffd_pkg::*;
  import ffd_tb_pkg::*;

  rocroi_ffd_tb bench ();

  // ================================================================ names
  localparam int FIFO        = 0;
  localparam int CFG_CORE    = 1;
  localparam int CFG_RX      = 2;
  localparam int STATUS_CORE = 3;
  localparam int STATUS_RX   = 4;
  localparam int CROSSINGS   = 5;

  // domains, and the kinds of reset that share their numbers
  localparam int RX   = 0;
  localparam int CORE = 1;
  localparam int APB  = 2;
  localparam int ALL  = 3;

  // handshakes in the flip logs
  localparam int HS_CFG_RX      = 0;
  localparam int HS_CFG_CORE    = 1;
  localparam int HS_STATUS_RX   = 2;
  localparam int HS_STATUS_CORE = 3;

  localparam logic [11:0] REG_GRID   = 12'h008;
  localparam logic [11:0] REG_STATIC = 12'h00C;

  localparam int     LOW_LIMIT  = -40;
  localparam int     BINS       = 100;
  localparam longint LENGTH_PS  = 80000;
  localparam int     LEAD_WORDS = 30;
  localparam int     SAMPLES    = 4;
  localparam int     RETRIES    = 3;

  string  crossing_name [CROSSINGS] = '{"fifo", "cfg_core", "cfg_rx", "status_core", "status_rx"};
  string  kind_name     [4]         = '{"rx_rst_n", "core_rst_n", "presetn", "all"};
  string  domain_name   [3]         = '{"rx", "core", "apb"};
  longint period_ps     [3]         = '{1666, 888, 10000};
  int     source_domain [CROSSINGS] = '{RX, APB, APB, CORE, RX};
  int     sink_domain   [CROSSINGS] = '{CORE, CORE, RX, APB, APB};
  int     handshake_of  [CROSSINGS] = '{-1, HS_CFG_CORE, HS_CFG_RX, HS_STATUS_CORE, HS_STATUS_RX};
  int     hs_source     [4]         = '{APB, APB, RX, CORE};
  int     hs_sink       [4]         = '{RX, CORE, APB, APB};

  // ================================================================ time
  // The simulator truncates $realtime to whole units inside a cast, so it goes
  // through a variable first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  task automatic wait_until(longint t);
    longint delta;
    delta = t - now_ps();
    if (delta > 0) begin
      #(delta / 1000.0);
    end
  endtask

  longint last_edge [3];

  always @(posedge bench.dut.rx_domain_clk) begin
    last_edge[RX] = now_ps();
  end

  always @(posedge bench.dut.core_domain_clk) begin
    last_edge[CORE] = now_ps();
  end

  always @(posedge bench.dut.apb_domain_clk) begin
    last_edge[APB] = now_ps();
  end

  // The count-th rising edge of a domain clock after time t. The clocks
  // run at fixed periods, so one seen edge places all of them.
  function automatic longint edge_after(int d, longint t, int count = 1);
    longint e;
    longint p;
    p = period_ps[d];
    e = last_edge[d];
    if (t >= e) begin
      e = e + ((t - e) / p + 1) * p;
    end else begin
      e = e - ((e - t - 1) / p) * p;
    end
    return e + longint'(count - 1) * p;
  endfunction

  function automatic int domain_of(int x, int kind);
    if (kind != ALL) begin
      return kind;
    end
    return (source_domain[x] == CORE || sink_domain[x] == CORE) ? CORE : RX;
  endfunction

  // ================================================================ run state
  bit     monitoring    = 1'b0;
  int     point_count   = 0;
  int     failed_points = 0;
  int     total_errors  = 0;
  string  misses [$];

  function automatic void sweep_check(bit condition, string message);
    if (monitoring) begin
      bench.check(condition, message);
    end
  endfunction

  // ================================================================ reset arrival
  longint hit_time  [3];
  bit     hit_armed [3];

  always @(posedge bench.dut.rx_reset) begin
    if (hit_armed[RX]) begin
      hit_time[RX]  = now_ps();
      hit_armed[RX] = 1'b0;
    end
  end

  always @(posedge bench.dut.core_reset) begin
    if (hit_armed[CORE]) begin
      hit_time[CORE]  = now_ps();
      hit_armed[CORE] = 1'b0;
    end
  end

  always @(posedge bench.dut.apb_reset) begin
    if (hit_armed[APB]) begin
      hit_time[APB]  = now_ps();
      hit_armed[APB] = 1'b0;
    end
  end

  int presetn_falls = 0;

  always @(negedge bench.presetn) begin
    presetn_falls++;
  end

  // ================================================================ handshake logs
  // Request flips and acknowledge arrivals on the source side, by time.
  longint flip_log [4][$];
  longint seen_log [4][$];

  function automatic void log_flip(int h, bit seen, longint t);
    if (seen) begin
      seen_log[h].push_back(t);
      if (seen_log[h].size() > 64) begin
        void'(seen_log[h].pop_front());
      end
    end else begin
      flip_log[h].push_back(t);
      if (flip_log[h].size() > 64) begin
        void'(flip_log[h].pop_front());
      end
    end
  endfunction

  always @(bench.dut.u_rx_config.request_toggle)     log_flip(HS_CFG_RX, 1'b0, now_ps());
  always @(bench.dut.u_core_config.request_toggle)   log_flip(HS_CFG_CORE, 1'b0, now_ps());
  always @(bench.dut.u_rx_status.request_toggle)     log_flip(HS_STATUS_RX, 1'b0, now_ps());
  always @(bench.dut.u_core_status.request_toggle)   log_flip(HS_STATUS_CORE, 1'b0, now_ps());
  always @(bench.dut.u_rx_config.acknowledge_seen)   log_flip(HS_CFG_RX, 1'b1, now_ps());
  always @(bench.dut.u_core_config.acknowledge_seen) log_flip(HS_CFG_CORE, 1'b1, now_ps());
  always @(bench.dut.u_rx_status.acknowledge_seen)   log_flip(HS_STATUS_RX, 1'b1, now_ps());
  always @(bench.dut.u_core_status.acknowledge_seen) log_flip(HS_STATUS_CORE, 1'b1, now_ps());

  function automatic longint first_after(int h, bit seen, longint t);
    longint found;
    found = -1;
    if (seen) begin
      foreach (seen_log[h][i]) begin
        if (found < 0 && seen_log[h][i] >= t) begin
          found = seen_log[h][i];
        end
      end
    end else begin
      foreach (flip_log[h][i]) begin
        if (found < 0 && flip_log[h][i] >= t) begin
          found = flip_log[h][i];
        end
      end
    end
    return found;
  endfunction

  function automatic longint last_at_or_before(int h, bit seen, longint t);
    longint found;
    found = -1;
    if (seen) begin
      foreach (seen_log[h][i]) begin
        if (seen_log[h][i] <= t) begin
          found = seen_log[h][i];
        end
      end
    end else begin
      foreach (flip_log[h][i]) begin
        if (flip_log[h][i] <= t) begin
          found = flip_log[h][i];
        end
      end
    end
    return found;
  endfunction

  function automatic longint last_flip(int h);
    return (flip_log[h].size() == 0) ? -1 : flip_log[h][flip_log[h].size() - 1];
  endfunction

  // Next request flip of an idle-free handshake: two synchronizer stages and
  // the acknowledge edge on the sink side, then the same on the source side.
  function automatic longint next_flip(int h, longint flip);
    return edge_after(hs_source[h], edge_after(hs_sink[h], flip, 3), 3);
  endfunction

  // ================================================================ tile records
  typedef struct {
    tile_record_t record;
    bit           droppable;
  } pushed_t;

  pushed_t      pushed [$];
  bit           target_armed = 1'b0;
  int           target_stream;
  int           target_column;
  longint       target_push;
  longint       target_end;
  bit           end_armed    = 1'b0;
  logic [4:0]   target_pointer;

  function automatic string record_text(tile_record_t r);
    return $sformatf("stream %0d row %0d column %0d tag %0d crc %h", r.stream, r.row, r.column, r.tag, r.crc);
  endfunction

  // Records pushed before a reset of either side, or while one is asserted,
  // may be dropped, but never delivered once the reset ports are high again.
  always @(negedge bench.rx_rst_n or negedge bench.core_rst_n) begin
    foreach (pushed[i]) begin
      pushed[i].droppable = 1'b1;
    end
  end

  always @(posedge bench.dut.rx_domain_clk) begin
    tile_record_t record;
    logic [4:0]   next_bin;
    if (monitoring && bench.dut.u_tile_fifo.wr_accept === 1'b1) begin
      record = bench.dut.u_tile_fifo.wr_record;
      pushed.push_back('{record: record, droppable: !(bench.rx_rst_n && bench.core_rst_n)});
      if (target_armed && int'(record.stream) == target_stream && int'(record.column) == target_column &&
          record.row == 5'd0) begin
        target_armed   = 1'b0;
        target_push    = now_ps();
        next_bin       = bench.dut.u_tile_fifo.wr_bin_next;
        target_pointer = next_bin ^ (next_bin >> 1);
        end_armed      = 1'b1;
      end
    end
    if (end_armed && now_ps() > target_push && bench.dut.u_tile_fifo.rd_gray_sync == target_pointer) begin
      end_armed  = 1'b0;
      target_end = now_ps();
    end
  end

  always @(posedge bench.dut.core_domain_clk) begin
    tile_record_t record;
    if (monitoring && bench.dut.u_tile_fifo.valid === 1'b1 && bench.dut.u_tile_fifo.pop === 1'b1) begin
      record = bench.dut.u_tile_fifo.rd_record;
      while (pushed.size() > 0 && pushed[0].record != record && pushed[0].droppable) begin
        void'(pushed.pop_front());
      end
      if (pushed.size() == 0 || pushed[0].record != record) begin
        sweep_check(1'b0, $sformatf("tile FIFO delivered a corrupted, repeated or reordered record: %s", record_text(record)));
      end else begin
        sweep_check(!(pushed[0].droppable && bench.rx_rst_n && bench.core_rst_n),
                    $sformatf("record pushed before the reset reached the core after it: %s", record_text(record)));
        void'(pushed.pop_front());
      end
    end
  end

  // ================================================================ pointers and toggles
  // A Gray pointer may jump only when both of its domains were in reset in
  // the cycle before. A toggle may move in a cycle in which its own domain is
  // out of reset, or when both domains are in reset.
  function automatic bit one_step(logic [4:0] present, logic [4:0] previous);
    logic [4:0] change;
    change = present ^ previous;
    return (change & (change - 5'd1)) == 5'd0;
  endfunction

  string       pointer_name [5] = '{"tile FIFO", "column buffer 0", "column buffer 1", "column buffer 2", "column buffer 3"};
  logic [4:0]  rx_pointer        [5];
  logic [4:0]  rx_pointer_before [5];
  logic [4:0]  core_pointer        [5];
  logic [4:0]  core_pointer_before [5];
  bit          rx_both_before   = 1'b1;
  bit          core_both_before = 1'b1;
  logic [1:0]  rx_resets_before;
  logic [1:0]  core_resets_before;
  logic [2:0]  apb_resets_before;
  logic [1:0]  rx_toggle_before;
  logic [1:0]  core_toggle_before;
  logic [3:0]  apb_toggle_before;

  function automatic void check_toggle(string name, logic present, logic previous, bit own, bit peer);
    sweep_check(present == previous || !own || peer,
                $sformatf("%s moved while its own domain alone was in reset", name));
  endfunction

  always @(posedge bench.dut.rx_domain_clk) begin
    logic [1:0] toggle;
    rx_pointer[0] = bench.dut.u_tile_fifo.wr_gray;
    rx_pointer[1] = 5'(bench.dut.gen_stream[0].u_col_buffer.wr_gray);
    rx_pointer[2] = 5'(bench.dut.gen_stream[1].u_col_buffer.wr_gray);
    rx_pointer[3] = 5'(bench.dut.gen_stream[2].u_col_buffer.wr_gray);
    rx_pointer[4] = 5'(bench.dut.gen_stream[3].u_col_buffer.wr_gray);
    toggle = {bench.dut.u_rx_config.acknowledge_toggle, bench.dut.u_rx_status.request_toggle};
    if (monitoring) begin
      for (int i = 0; i < 5; i++) begin
        sweep_check(rx_both_before || one_step(rx_pointer[i], rx_pointer_before[i]),
                    $sformatf("%s write pointer jumped from %b to %b with the core out of reset",
                              pointer_name[i], rx_pointer_before[i], rx_pointer[i]));
      end
      check_toggle("rx configuration acknowledge", toggle[1], rx_toggle_before[1], rx_resets_before[1], rx_resets_before[0]);
      check_toggle("rx status request", toggle[0], rx_toggle_before[0], rx_resets_before[1], rx_resets_before[0]);
    end
    rx_pointer_before = rx_pointer;
    rx_toggle_before  = toggle;
    rx_both_before    = bench.dut.rx_reset && bench.dut.core_reset;
    rx_resets_before  = {bench.dut.rx_reset, bench.dut.apb_reset};
  end

  always @(posedge bench.dut.core_domain_clk) begin
    logic [1:0] toggle;
    core_pointer[0] = bench.dut.u_tile_fifo.rd_gray;
    core_pointer[1] = 5'(bench.dut.gen_stream[0].u_col_buffer.rd_gray);
    core_pointer[2] = 5'(bench.dut.gen_stream[1].u_col_buffer.rd_gray);
    core_pointer[3] = 5'(bench.dut.gen_stream[2].u_col_buffer.rd_gray);
    core_pointer[4] = 5'(bench.dut.gen_stream[3].u_col_buffer.rd_gray);
    toggle = {bench.dut.u_core_config.acknowledge_toggle, bench.dut.u_core_status.request_toggle};
    if (monitoring) begin
      for (int i = 0; i < 5; i++) begin
        sweep_check(core_both_before || one_step(core_pointer[i], core_pointer_before[i]),
                    $sformatf("%s read pointer jumped from %b to %b with the rx domain out of reset",
                              pointer_name[i], core_pointer_before[i], core_pointer[i]));
      end
      check_toggle("core configuration acknowledge", toggle[1], core_toggle_before[1], core_resets_before[1], core_resets_before[0]);
      check_toggle("core status request", toggle[0], core_toggle_before[0], core_resets_before[1], core_resets_before[0]);
    end
    core_pointer_before = core_pointer;
    core_toggle_before  = toggle;
    core_both_before    = bench.dut.rx_reset && bench.dut.core_reset;
    core_resets_before  = {bench.dut.core_reset, bench.dut.apb_reset};
  end

  always @(posedge bench.dut.apb_domain_clk) begin
    logic [3:0] toggle;
    toggle = {bench.dut.u_rx_config.request_toggle, bench.dut.u_core_config.request_toggle,
              bench.dut.u_rx_status.acknowledge_toggle, bench.dut.u_core_status.acknowledge_toggle};
    if (monitoring) begin
      check_toggle("rx configuration request", toggle[3], apb_toggle_before[3], apb_resets_before[2], apb_resets_before[1]);
      check_toggle("core configuration request", toggle[2], apb_toggle_before[2], apb_resets_before[2], apb_resets_before[0]);
      check_toggle("rx status acknowledge", toggle[1], apb_toggle_before[1], apb_resets_before[2], apb_resets_before[1]);
      check_toggle("core status acknowledge", toggle[0], apb_toggle_before[0], apb_resets_before[2], apb_resets_before[0]);
    end
    apb_toggle_before = toggle;
    apb_resets_before = {bench.dut.apb_reset, bench.dut.rx_reset, bench.dut.core_reset};
  end

  // ================================================================ idle state
  function automatic void check_line_pointers(int s, logic [2:0] wr_gray, logic [2:0] rd_gray, logic [2:0] wr_gray_sync,
                                              logic [2:0] rd_gray_sync, logic discard, logic line_valid);
    sweep_check(wr_gray == rd_gray && wr_gray_sync == wr_gray && rd_gray_sync == rd_gray,
                $sformatf("column buffer %0d not empty when idle: write %b read %b, copies %b %b",
                          s, wr_gray, rd_gray, wr_gray_sync, rd_gray_sync));
    sweep_check(!discard && !line_valid, $sformatf("column buffer %0d still discards or shows a line when idle", s));
  endfunction

  // With the ingress idle and the core drained, every crossing must be
  // empty, and each domain must hold the configuration of the registers.
  task automatic check_idle();
    sweep_check(bench.dut.u_tile_fifo.wr_gray == bench.dut.u_tile_fifo.rd_gray &&
                bench.dut.u_tile_fifo.wr_gray_sync == bench.dut.u_tile_fifo.wr_gray &&
                bench.dut.u_tile_fifo.rd_gray_sync == bench.dut.u_tile_fifo.rd_gray,
                $sformatf("tile FIFO not empty when idle: write %b read %b, copies %b %b",
                          bench.dut.u_tile_fifo.wr_gray, bench.dut.u_tile_fifo.rd_gray,
                          bench.dut.u_tile_fifo.wr_gray_sync, bench.dut.u_tile_fifo.rd_gray_sync));
    sweep_check(bench.dut.u_tile_fifo.wr_bin == bench.dut.u_tile_fifo.rd_bin && bench.dut.u_tile_fifo.select_matched,
                "tile FIFO binary pointers or entry select disagree when idle");
    sweep_check(!bench.dut.u_tile_fifo.valid && !bench.dut.u_tile_fifo.discard,
                "tile FIFO still shows or discards a record when idle");
    check_line_pointers(0, bench.dut.gen_stream[0].u_col_buffer.wr_gray, bench.dut.gen_stream[0].u_col_buffer.rd_gray,
                        bench.dut.gen_stream[0].u_col_buffer.wr_gray_sync, bench.dut.gen_stream[0].u_col_buffer.rd_gray_sync,
                        bench.dut.gen_stream[0].u_col_buffer.discard, bench.dut.gen_stream[0].u_col_buffer.line_valid);
    check_line_pointers(1, bench.dut.gen_stream[1].u_col_buffer.wr_gray, bench.dut.gen_stream[1].u_col_buffer.rd_gray,
                        bench.dut.gen_stream[1].u_col_buffer.wr_gray_sync, bench.dut.gen_stream[1].u_col_buffer.rd_gray_sync,
                        bench.dut.gen_stream[1].u_col_buffer.discard, bench.dut.gen_stream[1].u_col_buffer.line_valid);
    check_line_pointers(2, bench.dut.gen_stream[2].u_col_buffer.wr_gray, bench.dut.gen_stream[2].u_col_buffer.rd_gray,
                        bench.dut.gen_stream[2].u_col_buffer.wr_gray_sync, bench.dut.gen_stream[2].u_col_buffer.rd_gray_sync,
                        bench.dut.gen_stream[2].u_col_buffer.discard, bench.dut.gen_stream[2].u_col_buffer.line_valid);
    check_line_pointers(3, bench.dut.gen_stream[3].u_col_buffer.wr_gray, bench.dut.gen_stream[3].u_col_buffer.rd_gray,
                        bench.dut.gen_stream[3].u_col_buffer.wr_gray_sync, bench.dut.gen_stream[3].u_col_buffer.rd_gray_sync,
                        bench.dut.gen_stream[3].u_col_buffer.discard, bench.dut.gen_stream[3].u_col_buffer.line_valid);

    foreach (pushed[i]) begin
      sweep_check(pushed[i].droppable, $sformatf("tile record lost: %s", record_text(pushed[i].record)));
    end
    pushed.delete();

    sweep_check(bench.dut.rx_cfg == bench.dut.apb_cfg_rx,
                $sformatf("rx configuration %h differs from the registers' %h", bench.dut.rx_cfg, bench.dut.apb_cfg_rx));
    sweep_check(bench.dut.core_cfg == bench.dut.apb_cfg_core,
                $sformatf("core configuration %h differs from the registers' %h", bench.dut.core_cfg, bench.dut.apb_cfg_core));
    sweep_check(bench.dut.rx_cfg == {5'(bench.r_cols), 5'(bench.r_rows)},
                $sformatf("rx grid %h, expected %0d x %0d", bench.dut.rx_cfg, bench.r_cols, bench.r_rows));
    sweep_check(!bench.dut.u_rx_config.pending && !bench.dut.u_core_config.pending &&
                bench.dut.u_rx_config.request_toggle == bench.dut.u_rx_config.acknowledge_toggle &&
                bench.dut.u_core_config.request_toggle == bench.dut.u_core_config.acknowledge_toggle,
                "a configuration handshake is still open when idle");
    sweep_check(bench.dut.apb_rx_status == bench.dut.rx_status, "rx status copy in the apb domain is not current");
    sweep_check(bench.dut.apb_core_status == bench.dut.core_status, "core status copy in the apb domain is not current");
  endtask

  // ================================================================ calibration
  // Fixed delays from the bench's own actions to the start of a transfer,
  // and the longest transfer seen, measured with no reset.
  longint push_delay;
  longint write_delay  [CROSSINGS];
  longint longest      [CROSSINGS];
  int     low_bin      [CROSSINGS][3];
  int     high_bin     [CROSSINGS][3];

  task automatic arm_target(int s, int column);
    target_stream = s;
    target_column = column;
    target_push   = -1;
    target_end    = -1;
    end_armed     = 1'b0;
    target_armed  = 1'b1;
  endtask

  task automatic calibrate_fifo();
    longint t0;
    bench.push(0, bench.texture(500, 0, 0, 0));
    for (int i = 0; i < SAMPLES; i++) begin
      int column;
      column = 2 * i + 1;
      arm_target(0, column);
      bench.wait_position(0, 63, 32 * column + 31 - LEAD_WORDS);
      t0 = now_ps();
      for (int wait_ns = 0; wait_ns < 2000 && target_end < 0; wait_ns++) begin
        #1;
      end
      bench.check(target_end >= 0, $sformatf("calibration: record of column %0d did not cross", column));
      if (i == 0) begin
        push_delay = target_push - t0;
      end
      bench.check(target_push - t0 == push_delay,
                  $sformatf("calibration: push %0d ps after the word, earlier %0d ps", target_push - t0, push_delay));
      longest[FIFO] = (target_end - target_push > longest[FIFO]) ? target_end - target_push : longest[FIFO];
    end
    target_armed = 1'b0;
    bench.wait_idle();
  endtask

  function automatic logic [31:0] same_value(logic [11:0] address);
    return bench.expected_config(address);
  endfunction

  task automatic calibrate_config(int x);
    int          h;
    longint      issue;
    longint      flip;
    longint      seen;
    logic [11:0] address;
    logic [31:0] rdata;
    bit          error;
    h       = handshake_of[x];
    address = (x == CFG_RX) ? REG_GRID : REG_STATIC;
    for (int i = 0; i < SAMPLES; i++) begin
      issue = edge_after(APB, now_ps() + 20000) + period_ps[APB] / 2;
      wait_until(issue - 1000);
      bench.apb_access(1'b1, address, same_value(address), rdata, error, 1'b0);
      bench.check(!error, "calibration: configuration write refused");
      #200;
      flip = first_after(h, 1'b0, issue);
      seen = (flip < 0) ? -1 : first_after(h, 1'b1, flip + 1);
      bench.check(flip >= 0 && seen >= 0, $sformatf("calibration: %s handshake did not complete", crossing_name[x]));
      if (i == 0) begin
        write_delay[x] = flip - issue;
      end
      bench.check(flip - issue == write_delay[x],
                  $sformatf("calibration: %s request %0d ps after the write, earlier %0d ps",
                            crossing_name[x], flip - issue, write_delay[x]));
      longest[x] = (seen - flip > longest[x]) ? seen - flip : longest[x];
    end
  endtask

  task automatic calibrate_status(int x);
    int     h;
    int     hits;
    longint flip;
    longint seen;
    h    = handshake_of[x];
    hits = 0;
    for (int i = 0; i < 4 * SAMPLES; i++) begin
      flip = last_flip(h);
      while (last_flip(h) == flip) begin
        #0.111;
      end
      seen = last_at_or_before(h, 1'b1, now_ps());
      hits += (last_flip(h) == next_flip(h, flip)) ? 1 : 0;
      longest[x] = (seen - flip > longest[x]) ? seen - flip : longest[x];
    end
    $display("SWEEP calibration %s: %0d of %0d request flips where predicted", crossing_name[x], hits, 4 * SAMPLES);
    bench.check(hits >= 3 * SAMPLES, $sformatf("calibration: %s request flips do not follow the synchronizer chain",
                                               crossing_name[x]));
  endtask

  // ================================================================ one point
  bit selected_crossing [CROSSINGS];
  bit selected_kind     [4];
  bit covered  [CROSSINGS][4][BINS];
  int tried    [CROSSINGS][4][BINS];
  int aimed_off = 0;

  task automatic config_write(int x, longint issue);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    int          falls;
    if (x == CFG_RX) begin
      address = REG_GRID;
      data    = (bench.r_cols == 8) ? 32'h0000_0209 : 32'h0000_0208;
    end else begin
      address = REG_STATIC;
      data    = {6'd0, 10'(bench.random_below(1024)), 12'd0, 4'(1 + bench.random_below(15))};
    end
    wait_until(issue - 1000);
    falls = presetn_falls;
    bench.apb_access(1'b1, address, data, rdata, error, 1'b0);
    bench.sof_block_until = $realtime + 1000.0;
    // A write that the reset refused, or that met presetn, leaves the model alone.
    if (!error && bench.presetn && presetn_falls == falls) begin
      bench.model_register_write(address, data);
    end
  endtask

  task automatic run_point(int x, int kind, int bin);
    int     d;
    int     h;
    int     s;
    int     column;
    int     stuck_before;
    int     done_before;
    int     measured;
    int     errors_before;
    bit     rx;
    bit     core;
    bit     apb;
    bit     aimed;
    frame_t scene;
    longint start;
    longint actual;
    longint first_edge;
    longint assert_time;
    longint offset;
    longint issue;
    longint flip;
    string  what;

    d    = domain_of(x, kind);
    h    = handshake_of[x];
    rx   = (kind == RX || kind == ALL);
    core = (kind == CORE || kind == ALL);
    apb  = (kind == APB || kind == ALL);
    point_count++;
    errors_before = bench.errors;

    // random start: stream, scene, event back-pressure, ingress gaps, a second stream
    s     = bench.random_below(4);
    scene = bench.texture(1000 + bench.random_below(100000), 0, 0, 0);
    bench.g_repeat[s]   = scene;
    bench.ready_percent = 60 + bench.random_below(41);
    bench.g_gap_percent = (bench.random_below(2) == 0) ? 0 : 25;
    bench.push(s, scene);
    if ((x == CFG_RX || x == STATUS_CORE || x == STATUS_RX) && bench.random_below(2) == 1) begin
      bench.push((s + 1 + bench.random_below(3)) % 4, bench.texture(2000 + bench.random_below(1000), 0, 0, 0));
    end

    // place the transfer
    issue = -1;
    case (x)
      FIFO: begin
        column = bench.random_below(8);
        arm_target(s, column);
        bench.wait_position(s, 63, 32 * column + 31 - LEAD_WORDS);
        bench.g_gap_percent = 0;
        start = now_ps() + push_delay;
      end
      CFG_CORE, CFG_RX: begin
        // Thresholds reach a frame at the end of its first tile row, so the
        // write waits for the second one.
        bench.wait_position(s, (x == CFG_CORE) ? 64 + bench.random_below(40) : 2 + bench.random_below(100),
                            bench.random_below(256));
        issue = edge_after(APB, now_ps() + 60000) + period_ps[APB] / 2;
        start = issue + write_delay[x];
      end
      default: begin
        bench.wait_position(s, 2 + bench.random_below(100), bench.random_below(256));
        start = last_flip(h);
        while (start < now_ps() + 60000) begin
          start = next_flip(h, start);
        end
      end
    endcase
    first_edge  = edge_after(d, start - 1);
    assert_time = first_edge + longint'(bin) * period_ps[d] - 3 * period_ps[d] / 2;
    what = $sformatf("%s %s bin %0d (%s edge) stream %0d, reset at %0.3f ns, transfer at %0.3f ns",
                     crossing_name[x], kind_name[kind], bin, domain_name[d], s, assert_time / 1000.0, start / 1000.0);
    $display("SWEEP point %0d: %s", point_count, what);

    // reset at the specification's minimum length
    hit_time[d]  = -1;
    hit_armed[d] = 1'b1;
    fork
      begin
        wait_until(assert_time);
        bench.assert_resets(rx, core, apb);
        #(LENGTH_PS / 1000.0);
        bench.release_resets(rx, core, apb);
      end
      if (issue >= 0) begin
        config_write(x, issue);
      end else if (!apb) begin
        wait_until(assert_time);
        bench.check_in_reset(rx, core, 1'b0);
      end
    join
    if (rx || core) begin
      bench.cut_frames();
    end
    if (apb) begin
      repeat (8) @(posedge bench.pclk);
      bench.reg_write(REG_GRID, 32'h0000_0208);
    end

    // Where the reset met the transfer, from the transfer as it happened
    actual = start;
    aimed  = 1'b1;
    case (x)
      FIFO: begin
        target_armed = 1'b0;
        if (target_push >= 0) begin
          actual = target_push;
        end
      end
      default: begin
        flip = first_after(h, 1'b0, start - period_ps[source_domain[x]] / 2);
        if (flip >= 0 && flip < start + period_ps[source_domain[x]] / 2) begin
          actual = flip;
        end else if (hit_time[d] > start) begin
          flip   = last_at_or_before(h, 1'b0, hit_time[d]);
          actual = (flip >= 0) ? flip : start;
        end
      end
    endcase
    if (actual != start) begin
      aimed_off++;
      first_edge = edge_after(d, actual - 1);
    end
    if (hit_time[d] < 0) begin
      bench.check(1'b0, $sformatf("%s: the reset never reached the %s domain", what, domain_name[d]));
    end else begin
      // Times pass through real nanoseconds, which can land a picosecond off
      // the edge, so the bin is rounded with a small tolerance.
      offset   = hit_time[d] - first_edge;
      measured = int'((offset + ((offset >= 0) ? period_ps[d] / 2 : -period_ps[d] / 2)) / period_ps[d]);
      offset   = offset - longint'(measured) * period_ps[d];
      bench.check(offset >= -2 && offset <= 2, $sformatf("%s: reset rose off the %s clock grid", what, domain_name[d]));
      if (measured != bin) begin
        $display("SWEEP point %0d: reset met bin %0d", point_count, measured);
      end
      if (measured >= LOW_LIMIT && measured - LOW_LIMIT < BINS) begin
        covered[x][kind][measured - LOW_LIMIT] = 1'b1;
      end
    end

    // recovery: the second complete frame after the reset must be stuck
    repeat (2) @(negedge bench.rx_clk);
    stuck_before = bench.seen_stuck[s];
    done_before  = bench.g_frames_done[s];
    bench.push(s, scene);
    bench.push(s, scene);
    bench.wait_frames(s, done_before + ((rx || core) ? 2 : 3));
    bench.drain(100000.0);
    bench.check(bench.seen_stuck[s] > stuck_before, $sformatf("%s: stream %0d not stuck on its repeated frames", what, s));

    // idle state and registers
    bench.wait_idle();
    #2000;
    check_idle();
    bench.check_registers();
    bench.clear_errors();

    if (bench.errors != errors_before) begin
      failed_points++;
      misses.push_back(what);
      $display("SWEEP point %0d FAILED: %s", point_count, what);
      // start the next point from a clean block
      total_errors += bench.errors;
      bench.errors = 0;
      bench.bring_up();
      bench.reg_write(REG_GRID, 32'h0000_0208);
      #1000;
    end else begin
      total_errors += bench.errors;
      bench.errors = 0;
    end
  endtask

  // ================================================================ plusargs
  function automatic bit listed(string list, string name);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == name) begin
          return 1'b1;
        end
        start = i + 1;
      end
    end
    return 1'b0;
  endfunction

  // ================================================================ main
  initial begin
    string crossings;
    string kinds;
    int    points_required;
    int    points_covered;
    bit    complete;

    // Flops start at random values, so the design's assertions wait for the
    // first reset to act.
    $assertoff;
    if (!$value$plusargs("sweep=%s", crossings)) crossings = "fifo,cfg_core,cfg_rx,status_core,status_rx";
    if (!$value$plusargs("kinds=%s", kinds)) kinds = "rx_rst_n,core_rst_n,presetn,all";
    for (int x = 0; x < CROSSINGS; x++) begin
      selected_crossing[x] = listed(crossings, crossing_name[x]);
      longest[x]           = 0;
    end
    for (int k = 0; k < 4; k++) begin
      selected_kind[k] = listed(kinds, kind_name[k]);
    end

    #1;
    bench.check(bench.test_name == "reset_sweep", $sformatf("the reset sweep top runs test=reset_sweep, not %s", bench.test_name));
    bench.bring_up();
    $asserton;
    bench.reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    monitoring = 1'b1;

    // calibration
    calibrate_fifo();
    calibrate_config(CFG_CORE);
    calibrate_config(CFG_RX);
    calibrate_status(STATUS_CORE);
    calibrate_status(STATUS_RX);
    for (int x = 0; x < CROSSINGS; x++) begin
      for (int d = 0; d < 3; d++) begin
        // A configuration transfer starts with the APB write that asks for it.
        low_bin[x][d]  = (x == CFG_CORE || x == CFG_RX) ? -int'((write_delay[x] + period_ps[d] - 1) / period_ps[d]) - 2 : -2;
        high_bin[x][d] = int'((longest[x] + period_ps[d] - 1) / period_ps[d]) + 1;
      end
      $display("SWEEP calibration %-11s transfer %0d ps, start %0d ps after the bench's action", crossing_name[x], longest[x],
               (x == FIFO) ? push_delay : (x == CFG_CORE || x == CFG_RX) ? write_delay[x] : 0);
    end
    if (bench.errors != 0) begin
      total_errors += bench.errors;
      bench.errors = 0;
      misses.push_back("calibration");
    end

    // sweep, then another try at every bin that was missed
    for (int x = 0; x < CROSSINGS; x++) begin
      for (int k = 0; k < 4; k++) begin
        if (selected_crossing[x] && selected_kind[k]) begin
          for (int bin = low_bin[x][domain_of(x, k)]; bin <= high_bin[x][domain_of(x, k)]; bin++) begin
            run_point(x, k, bin);
            tried[x][k][bin - LOW_LIMIT]++;
          end
        end
      end
    end
    for (int retry = 0; retry < RETRIES; retry++) begin
      for (int x = 0; x < CROSSINGS; x++) begin
        for (int k = 0; k < 4; k++) begin
          if (selected_crossing[x] && selected_kind[k]) begin
            for (int bin = low_bin[x][domain_of(x, k)]; bin <= high_bin[x][domain_of(x, k)]; bin++) begin
              if (!covered[x][k][bin - LOW_LIMIT]) begin
                run_point(x, k, bin);
                tried[x][k][bin - LOW_LIMIT]++;
              end
            end
          end
        end
      end
    end

    // coverage of every cycle of every transfer
    complete = 1'b1;
    $display("SWEEP crossing    reset       edge  bins          points  covered");
    for (int x = 0; x < CROSSINGS; x++) begin
      for (int k = 0; k < 4; k++) begin
        if (selected_crossing[x] && selected_kind[k]) begin
          int d;
          int count;
          string holes;
          d               = domain_of(x, k);
          points_required = high_bin[x][d] - low_bin[x][d] + 1;
          points_covered  = 0;
          count           = 0;
          holes           = "";
          for (int bin = low_bin[x][d]; bin <= high_bin[x][d]; bin++) begin
            count += tried[x][k][bin - LOW_LIMIT];
            if (covered[x][k][bin - LOW_LIMIT]) begin
              points_covered++;
            end else begin
              holes = {holes, $sformatf(" %0d", bin)};
            end
          end
          if (holes != "") begin
            holes = {", missed bins", holes};
          end
          $display("SWEEP %-11s %-11s %-5s %-9s  %6d  %0d of %0d%s", crossing_name[x], kind_name[k], domain_name[d],
                   $sformatf("%0d..%0d", low_bin[x][d], high_bin[x][d]), count, points_covered, points_required, holes);
          if (points_covered != points_required) begin
            complete = 1'b0;
          end
        end
      end
    end
    $display("SWEEP %0d points, %0d aimed off their bin and counted where they fell", point_count, aimed_off);
    foreach (misses[i]) begin
      $display("SWEEP MISS %s", misses[i]);
    end
    if (failed_points == 0 && complete && total_errors == 0) begin
      $display("RESET SWEEP PASS: %0d points, every transfer cycle covered", point_count);
    end else begin
      $display("RESET SWEEP FAIL: %0d of %0d points failed", failed_points, point_count);
      if (!complete) begin
        $display("RESET SWEEP FAIL: some transfer cycles not covered");
        total_errors++;
      end
    end
    bench.errors = total_errors;
    bench.sweep_done = 1'b1;
  end

endmodule
