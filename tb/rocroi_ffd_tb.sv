// ----------------------------------------------------------------------------
// rocroi_ffd_tb.sv : self-checking top-level testbench of rocroi_ffd
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rocroi_ffd_tb;

  import ffd_tb_pkg::*;

  // ================================================================ ports
  logic        core_clk     = 1'b0;
  logic        rx_clk       = 1'b0;
  logic        pclk         = 1'b0;
  logic        scan_clk     = 1'b0;

  logic        rx_rst_n     = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        presetn      = 1'b0;

  logic        rx_valid     = 1'b0;
  logic [31:0] rx_data      = '0;
  logic [1:0]  rx_stream    = '0;
  logic        rx_sof       = 1'b0;
  logic        rx_eol       = 1'b0;

  logic        evt_valid;
  logic [63:0] evt_data;
  logic        evt_ready    = 1'b0;

  logic        apb_psel     = 1'b0;
  logic        apb_penable  = 1'b0;
  logic        apb_pwrite   = 1'b0;
  logic [11:0] apb_paddr    = '0;
  logic [31:0] apb_pwdata   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic        test_trigger = 1'b0;
  logic [23:0] scan_in      = '0;
  logic [23:0] scan_out;

  rocroi_ffd dut (.*);

  // ================================================================ register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_GRID         = 12'h008;
  localparam logic [11:0] REG_STATIC       = 12'h00C;
  localparam logic [11:0] REG_SHIFT        = 12'h010;
  localparam logic [11:0] REG_FROZEN       = 12'h014;
  localparam logic [11:0] REG_RESET_STATUS = 12'h018;
  localparam logic [11:0] REG_ERROR        = 12'h01C;
  localparam logic [11:0] REG_STREAM       = 12'h020;
  localparam logic [11:0] REG_EVENTS       = 12'h060;

  localparam int CLASS_LIVE   = 0;
  localparam int CLASS_STUCK  = 1;
  localparam int CLASS_FROZEN = 2;
  localparam int CLASS_PARKED = 3;

  // ================================================================ run control
  string   test_name;
  int      seed;
  real     core_period = 0.888;
  real     rx_period   = 1.666;
  real     pclk_period = 10.0;
  real     scan_period = 10.0;
  int      errors      = 0;
  bit      verbose     = 1'b0;
  int      checks      = 0;
  bit      core_hold   = 1'b0;
  logic [31:0] random_state;

  // The reset sweep top drives test=reset_sweep through the tasks below and
  // sets this flag when it has finished.
  bit          sweep_done  = 1'b0;

  function automatic int random_below(int bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (bound <= 1) ? 0 : int'(random_state % bound);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
    if (errors == 30) begin
      $display("BENCH FAIL after 30 errors");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ================================================================ reference model state
  // rx side, word by word
  bit          m_in_frame      [4];
  bit          m_fresh         [4];
  bit          m_pending_fresh [4];
  bit          m_lost          [4];
  bit          m_optional      [4];
  bit          m_next_optional [4];
  bit          m_after_complete[4];
  int          m_line          [4];
  int          m_word          [4];
  int          m_cols          [4];
  int          m_rows          [4];
  int          m_last_cols     [4];
  int          m_last_rows     [4];
  logic [31:0] m_crc_acc       [4][30];
  int          m_sum_acc       [4][30][4];
  logic [31:0] m_tile_crc      [4][720];
  int          m_tile_mean     [4][720][4];
  int          m_part          [4][120];
  int          m_col           [4][120];
  int          m_row           [4][120];
  int          m_row_acc       [4];

  // configuration of the frame in progress, taken at its start
  int          f_class_en   [4];
  int          f_act        [4];
  int          f_move_max   [4];
  int          f_shift_min  [4];
  int          f_margin     [4];
  int          f_frozen_m   [4];
  int          f_frozen_k   [4];

  // core side
  bit          h_valid      [4];
  int          h_cols       [4];
  int          h_rows       [4];
  logic [31:0] h_crc        [4][720];
  int          h_mean       [4][720][4];
  int          h_col        [4][120];
  int          h_row        [4][120];

  int          c_started    [4];
  int          c_errors     [4];
  int          c_complete   [4];
  int          c_decided    [4];
  int          c_run        [4];
  int          st_class     [4];
  int          st_stuck     [4];
  int          st_x         [4];
  int          st_xv        [4];
  int          st_y         [4];
  int          st_yv        [4];
  int          st_rep       [4];
  int          st_mov       [4];
  int          ev_sent;
  int          ev_dropped;
  logic [12:0] err_bits;
  logic [12:0] err_mask;

  // register contents
  int          r_class_en;
  int          r_cols;
  int          r_rows;
  int          r_act;
  int          r_move_max;
  int          r_shift_min;
  int          r_margin;
  int          r_frozen_m;
  int          r_frozen_k;

  // expected frame outcomes, one per complete frame
  typedef struct {
    int      number;
    bit      decided;
    bit      optional;
    bit      droppable;
    bit      stuck;
    int      rep;
    int      mov;
    int      x;
    bit      xv;
    int      y;
    bit      yv;
    bit      class_en;
    int      move_max;
    int      shift_min;
    int      frozen_m;
    int      frozen_k;
    realtime t_end;
    bit      stuck_seen;
    bit      class_seen;
    int      class_check;   // 0 none arrived, 1 as expected, 2 different
    int      class_code;
  } outcome_t;

  outcome_t    outcomes [4][$];

  // observations used by the scenario checks and figures
  int          seen_stuck   [4];
  int          seen_class   [4][4];
  int          seen_valid_x [4];
  int          seen_valid_y [4];
  real         stuck_latency_max;
  real         class_latency_last;
  int          stuck_latency_count;
  bit          measure_latency;
  bit          events_droppable;
  int          events_accepted;

  // ================================================================ reference model
  logic [31:0] crc_table [256];

  function automatic void fill_crc_table();
    for (int i = 0; i < 256; i++) begin
      crc_table[i] = crc_byte(32'd0, 8'(i));
    end
  endfunction

  // Every bench variable starts from a known value, because gate-level runs
  // fill uninitialised ones at random.
  function automatic void model_clear();
    for (int s = 0; s < 4; s++) begin
      m_in_frame[s]       = 1'b0;
      m_fresh[s]          = 1'b0;
      m_pending_fresh[s]  = 1'b1;
      m_lost[s]           = 1'b0;
      m_optional[s]       = 1'b0;
      m_next_optional[s]  = 1'b0;
      m_after_complete[s] = 1'b0;
      m_line[s]           = 0;
      m_word[s]           = 0;
      m_cols[s]           = 0;
      m_rows[s]           = 0;
      m_last_cols[s]      = 0;
      m_last_rows[s]      = 0;
      m_row_acc[s]        = 0;
      h_valid[s]          = 1'b0;
      h_cols[s]           = 0;
      h_rows[s]           = 0;
      c_started[s]        = 0;
      c_errors[s]         = 0;
      c_complete[s]       = 0;
      c_decided[s]        = 0;
      c_run[s]            = 0;
      st_class[s]         = 0;
      st_stuck[s]         = 0;
      st_x[s]             = 0;
      st_xv[s]            = 0;
      st_y[s]             = 0;
      st_yv[s]            = 0;
      st_rep[s]           = 0;
      st_mov[s]           = 0;
      seen_stuck[s]       = 0;
      seen_valid_x[s]     = 0;
      seen_valid_y[s]     = 0;
      for (int c = 0; c < 4; c++) begin
        seen_class[s][c] = 0;
      end
      g_endless[s]     = 1'b0;
      g_active[s]      = 1'b0;
      g_gate[s]        = 1'b1;
      g_cut[s]         = 1'b0;
      g_line[s]        = 0;
      g_word[s]        = 0;
      g_index[s]       = 0;
      g_extra[s]       = 0;
      g_after_fault[s] = -1;
      g_frames_done[s] = 0;
    end
    ev_sent             = 0;
    ev_dropped          = 0;
    err_bits            = '0;
    err_mask            = '0;
    stuck_latency_max   = 0.0;
    class_latency_last  = 0.0;
    stuck_latency_count = 0;
    measure_latency     = 1'b0;
    events_droppable    = 1'b0;
    events_accepted     = 0;
  endfunction

  function automatic void model_defaults();
    r_class_en  = 1;
    r_cols      = 30;
    r_rows      = 24;
    r_act       = 2;
    r_move_max  = 8;
    r_shift_min = 1;
    r_margin    = 32;
    r_frozen_m  = 2;
    r_frozen_k  = 8;
  endfunction

  function automatic void model_frame_error(int s);
    err_bits[s] = 1'b1;
    c_errors[s]++;
    m_in_frame[s]      = 1'b0;
    m_pending_fresh[s] = 1'b1;
    m_after_complete[s] = 1'b0;
    // INCOMPLETE for the ended frame is left open here, because test
    // error_incomplete checks it together with its timing.
    err_mask[8 + s] = 1'b1;
  endfunction

  function automatic void model_start(int s);
    c_started[s]++;
    m_cols[s]   = r_cols;
    m_rows[s]   = r_rows;
    m_fresh[s]  = m_pending_fresh[s] || (r_cols != m_last_cols[s]) || (r_rows != m_last_rows[s]);
    m_pending_fresh[s] = 1'b0;
    m_last_cols[s] = r_cols;
    m_last_rows[s] = r_rows;
    m_in_frame[s]  = 1'b1;
    m_line[s]      = 0;
    m_word[s]      = 0;
    m_lost[s]      = 1'b0;
    m_optional[s]  = m_next_optional[s];
    m_next_optional[s] = 1'b0;
    m_after_complete[s] = 1'b0;
    m_row_acc[s]   = 0;
    for (int j = 0; j < 120; j++) begin
      m_part[s][j] = 0;
      m_col[s][j]  = 0;
      m_row[s][j]  = 0;
    end
    f_class_en[s]  = r_class_en;
    f_act[s]       = r_act;
    f_move_max[s]  = r_move_max;
    f_shift_min[s] = r_shift_min;
    f_margin[s]    = r_margin;
    f_frozen_m[s]  = r_frozen_m;
    f_frozen_k[s]  = r_frozen_k;
  endfunction

  function automatic void model_frame_end(int s);
    outcome_t o;
    int       tiles;
    int       cur_col [120];
    int       old_col [120];
    int       cur_row [120];
    int       old_row [120];
    longint   spread;

    m_in_frame[s]       = 1'b0;
    m_after_complete[s] = 1'b1;
    if (m_lost[s]) begin
      return;
    end

    c_complete[s]++;
    tiles        = m_cols[s] * m_rows[s];
    o            = '{default: 0};
    o.number     = c_complete[s] & 16'hFFFF;
    o.optional   = m_optional[s];
    o.droppable  = events_droppable;
    o.decided    = !m_fresh[s] && h_valid[s] && h_cols[s] == m_cols[s] && h_rows[s] == m_rows[s];
    o.class_en   = f_class_en[s][0];
    o.move_max   = f_move_max[s];
    o.shift_min  = f_shift_min[s];
    o.frozen_m   = f_frozen_m[s];
    o.frozen_k   = f_frozen_k[s];
    o.t_end      = $realtime;

    if (o.decided) begin
      for (int t = 0; t < tiles; t++) begin
        int activity;
        activity = 0;
        for (int b = 0; b < 4; b++) begin
          activity += (m_tile_mean[s][t][b] > h_mean[s][t][b]) ? m_tile_mean[s][t][b] - h_mean[s][t][b]
                                                                 : h_mean[s][t][b] - m_tile_mean[s][t][b];
        end
        activity = (activity > 15) ? 15 : activity;
        o.rep += (m_tile_crc[s][t] == h_crc[s][t]) ? 1 : 0;
        o.mov += (activity >= f_act[s]) ? 1 : 0;
      end
      o.stuck = (o.rep == tiles);
      for (int j = 0; j < 120; j++) begin
        cur_col[j] = m_col[s][j];
        old_col[j] = h_col[s][j];
        cur_row[j] = m_row[s][j];
        old_row[j] = h_row[s][j];
      end
      correlate(cur_col, old_col, 4 * m_cols[s], f_margin[s], o.x, o.xv, spread);
      correlate(cur_row, old_row, 4 * m_rows[s], f_margin[s], o.y, o.yv, spread);
      if (!o.optional) begin
        c_decided[s]++;
        st_stuck[s] = o.stuck;
        st_rep[s]   = o.rep;
        st_mov[s]   = o.mov;
        if (!o.class_en) begin
          void'(classify(s, o));
        end
      end
    end

    // history takes the frame whether or not it was decided
    h_valid[s] = 1'b1;
    h_cols[s]  = m_cols[s];
    h_rows[s]  = m_rows[s];
    for (int t = 0; t < tiles; t++) begin
      h_crc[s][t] = m_tile_crc[s][t];
      for (int b = 0; b < 4; b++) begin
        h_mean[s][t][b] = m_tile_mean[s][t][b];
      end
    end
    for (int j = 0; j < 120; j++) begin
      h_col[s][j] = m_col[s][j];
      h_row[s][j] = m_row[s][j];
    end
    outcomes[s].push_back(o);
  endfunction

  // One accepted ingress word, with the line, frame and error rules.
  function automatic void model_word(int s, logic [31:0] data, bit sof, bit eol);
    int          last;
    int          column;
    int          segment_word;
    int          sub_row;
    int          line_in_tile;
    logic [31:0] crc;
    int          luma0;
    int          luma1;

    if (sof) begin
      if (m_in_frame[s]) begin
        model_frame_error(s);
      end
      model_start(s);
    end else if (!m_in_frame[s]) begin
      if (m_after_complete[s]) begin
        model_frame_error(s);
      end
      return;
    end

    last = 32 * m_cols[s] - 1;
    if (eol && m_word[s] != last) begin
      model_frame_error(s);
      return;
    end
    if (!eol && m_word[s] == last) begin
      model_frame_error(s);
      return;
    end

    column       = m_word[s] / 32;
    segment_word = m_word[s] % 32;
    line_in_tile = m_line[s] % 64;
    sub_row      = (line_in_tile >= 32) ? 2 : 0;
    luma0        = int'(data[7:0]);
    luma1        = int'(data[23:16]);

    // tile signature and sub-block sums
    if (segment_word == 0 && line_in_tile == 0) begin
      m_crc_acc[s][column] = 32'hFFFF_FFFF;
      for (int b = 0; b < 4; b++) begin
        m_sum_acc[s][column][b] = 0;
      end
    end
    crc = m_crc_acc[s][column];
    for (int i = 0; i < 4; i++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[8 * i +: 8]];
    end
    m_crc_acc[s][column] = crc;
    m_sum_acc[s][column][sub_row + ((segment_word >= 16) ? 1 : 0)] += luma0 + luma1;
    if (segment_word == 31 && line_in_tile == 63) begin
      int t;
      t = (m_line[s] / 64) * m_cols[s] + column;
      m_tile_crc[s][t] = ~crc;
      for (int b = 0; b < 4; b++) begin
        m_tile_mean[s][t][b] = (m_sum_acc[s][column][b] >> 12) & 63;
      end
    end

    // column partials and projections
    m_part[s][m_word[s] / 8] += luma0 + luma1;
    if (m_word[s] == last) begin
      for (int j = 0; j < 4 * m_cols[s]; j++) begin
        m_col[s][j] += (m_part[s][j] + (m_line[s] % 128)) / 128;
        m_row_acc[s] += m_part[s][j];
        m_part[s][j] = 0;
      end
      if (m_line[s] % 16 == 15) begin
        m_row[s][m_line[s] / 16] = m_row_acc[s] / 128;
        m_row_acc[s] = 0;
      end
      if (m_line[s] == 64 * m_rows[s] - 1) begin
        model_frame_end(s);
      end else begin
        m_line[s]++;
        m_word[s] = 0;
      end
    end else begin
      m_word[s]++;
    end
  endfunction

  // Class of a decided frame, from the other streams' run counts as they stand.
  function automatic int classify(int s, outcome_t o);
    bit motion;
    int others;
    int code;
    motion = (o.xv && (o.x >= o.shift_min || -o.x >= o.shift_min)) ||
             (o.yv && (o.y >= o.shift_min || -o.y >= o.shift_min));
    others = 0;
    for (int k = 0; k < 4; k++) begin
      if (k != s && c_run[k] >= o.frozen_k) begin
        others++;
      end
    end
    if (o.stuck) begin
      code = CLASS_STUCK;
    end else if (o.mov <= o.move_max && !motion && others >= o.frozen_m) begin
      code = CLASS_FROZEN;
    end else if (o.mov <= o.move_max && !motion) begin
      code = CLASS_PARKED;
    end else begin
      code = CLASS_LIVE;
    end
    c_run[s]    = motion ? ((c_run[s] == 15) ? 15 : c_run[s] + 1) : 0;
    st_class[s] = code;
    st_x[s]     = o.x;
    st_xv[s]    = o.xv;
    st_y[s]     = o.y;
    st_yv[s]    = o.yv;
    return code;
  endfunction

  // ================================================================ reset effects on the model
  function automatic void model_rx_reset();
    for (int s = 0; s < 4; s++) begin
      if (m_in_frame[s]) begin
        if (m_line[s] >= 2 && !m_lost[s] && core_rst_n) begin
          err_bits[8 + s] = 1'b1;
        end else begin
          err_mask[8 + s] = 1'b1;
        end
      end
      m_in_frame[s]       = 1'b0;
      m_after_complete[s] = 1'b0;
      m_pending_fresh[s]  = 1'b1;
      c_started[s]        = 0;
      c_errors[s]         = 0;
    end
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 4; s++) begin
      // The rx side ends the frame in progress, so its remaining words fall
      // outside a frame and the next rx_sof is not an early one.
      if (m_in_frame[s]) begin
        m_lost[s]       = 1'b1;
        m_in_frame[s]   = 1'b0;
        err_mask[8 + s] = 1'b1;
      end
      m_after_complete[s] = 1'b0;
      m_pending_fresh[s] = 1'b1;
      h_valid[s]    = 1'b0;
      c_complete[s] = 0;
      c_decided[s]  = 0;
      c_run[s]      = 0;
      st_class[s]   = 0;
      st_stuck[s]   = 0;
      st_x[s]       = 0;
      st_xv[s]      = 0;
      st_y[s]       = 0;
      st_yv[s]      = 0;
      st_rep[s]     = 0;
      st_mov[s]     = 0;
      foreach (outcomes[s][k]) begin
        outcomes[s][k].optional = 1'b1;
      end
    end
    ev_sent    = 0;
    ev_dropped = 0;
  endfunction

  function automatic void model_apb_reset();
    model_defaults();
    err_bits = '0;
    err_mask = '0;
    for (int s = 0; s < 4; s++) begin
      if (m_in_frame[s]) begin
        m_optional[s] = 1'b1;
      end
      m_next_optional[s] = 1'b1;
    end
  endfunction

  always @(negedge rx_rst_n) begin
    model_rx_reset();
  end

  always @(negedge core_rst_n) begin
    model_core_reset();
  end

  always @(posedge core_rst_n) begin
    for (int s = 0; s < 4; s++) begin
      outcomes[s].delete();
    end
  end

  always @(negedge presetn) begin
    model_apb_reset();
  end

  // ================================================================ scoreboard
  function automatic string event_text(logic [63:0] d);
    return $sformatf("type %0d stream %0d class %0d frame %0d rep %0d mov %0d xv %0d x %0d yv %0d y %0d",
                     d[63:60], d[57:56], d[55:54], d[47:32], d[31:22], d[21:12], d[11],
                     $signed(d[10:6]), d[5], $signed(d[4:0]));
  endfunction

  function automatic void accept_event(logic [63:0] d, realtime presented);
    int  kind;
    int  s;
    int  number;
    int  found;
    int  code;
    int  x;
    int  y;
    real latency;

    if (verbose) begin
      $display("EVENT %0.1f ns: %s", $realtime, event_text(d));
    end
    kind   = int'(d[63:60]);
    s      = int'(d[57:56]);
    number = int'(d[47:32]);
    x      = int'($signed(d[10:6]));
    y      = int'($signed(d[4:0]));
    if (core_rst_n) begin
      ev_sent++;
    end
    events_accepted++;
    check(d[59:58] == 2'b00 && d[53:48] == 6'd0, $sformatf("reserved event bits not zero: %h", d));
    check(kind == 1 || kind == 2, $sformatf("event type %0d is neither stuck nor class: %s", kind, event_text(d)));

    found = -1;
    foreach (outcomes[s][k]) begin
      outcome_t o;
      o = outcomes[s][k];
      if (!o.decided || (kind == 1 && (o.stuck_seen || !o.stuck)) || (kind == 2 && (o.class_seen || !o.class_en))) begin
        continue;
      end
      if (o.number == number) begin
        found = k;
        break;
      end
      if (!o.optional && !o.droppable && o.t_end < presented) begin
        fail($sformatf("stream %0d frame %0d: expected %s event missing, %s arrived first",
                       s, o.number, (kind == 1) ? "stuck" : "class", event_text(d)));
      end
      if (kind == 1) begin
        outcomes[s][k].stuck_seen = 1'b1;
      end else begin
        outcomes[s][k].class_seen = 1'b1;
      end
    end
    if (found < 0) begin
      if (core_rst_n) begin
        fail($sformatf("unexpected event: %s", event_text(d)));
      end
      return;
    end

    begin
      outcome_t o;
      o = outcomes[s][found];
      check(int'(d[31:22]) == o.rep && int'(d[21:12]) == o.mov,
            $sformatf("stream %0d frame %0d: rep/mov %0d/%0d, expected %0d/%0d",
                      s, number, d[31:22], d[21:12], o.rep, o.mov));
      if (kind == 1) begin
        outcomes[s][found].stuck_seen = 1'b1;
        check(d[55:54] == 2'd1 && d[11:0] == 12'd0,
              $sformatf("stuck event with class or shift fields set: %s", event_text(d)));
        seen_stuck[s]++;
        // from the rx edge that took the frame's last word to the core edge
        // that raised evt_valid
        latency = (presented - core_period / 2.0 - (o.t_end - rx_period / 2.0)) / core_period;
        if (measure_latency) begin
          stuck_latency_count++;
          if (latency > stuck_latency_max) begin
            stuck_latency_max = latency;
          end
        end
        if (o.optional) begin
          c_decided[s]++;
          st_stuck[s] = 1;
          st_rep[s]   = o.rep;
          st_mov[s]   = o.mov;
        end
      end else begin
        outcomes[s][found].class_seen = 1'b1;
        if (o.stuck && !o.stuck_seen && !o.optional && !o.droppable) begin
          fail($sformatf("stream %0d frame %0d: class event before its stuck event", s, number));
        end
        if (o.optional && !o.stuck_seen) begin
          c_decided[s]++;
          st_stuck[s] = o.stuck;
          st_rep[s]   = o.rep;
          st_mov[s]   = o.mov;
        end
        code = classify(s, o);
        outcomes[s][found].class_code = code;
        check(int'(d[55:54]) == code,
              $sformatf("stream %0d frame %0d: class %0d, expected %0d (%s)", s, number, d[55:54], code, event_text(d)));
        outcomes[s][found].class_check = (int'(d[55:54]) == code && d[11] == o.xv && x == o.x && d[5] == o.yv && y == o.y) ? 1 : 2;
        check(d[11] == o.xv && x == o.x && d[5] == o.yv && y == o.y,
              $sformatf("stream %0d frame %0d: shift xv %0d x %0d yv %0d y %0d, expected xv %0d x %0d yv %0d y %0d",
                        s, number, d[11], x, d[5], y, o.xv, o.x, o.yv, o.y));
        seen_class[s][code]++;
        seen_valid_x[s] += d[11];
        seen_valid_y[s] += d[5];
        class_latency_last = (presented - core_period / 2.0 - (o.t_end - rx_period / 2.0)) / core_period;
      end
    end
  endfunction

  // Events that should have arrived by now and have not.
  function automatic int outstanding(realtime older_than, bit report);
    int count;
    count = 0;
    for (int s = 0; s < 4; s++) begin
      foreach (outcomes[s][k]) begin
        outcome_t o;
        o = outcomes[s][k];
        if (o.optional || o.droppable || !o.decided || o.t_end > older_than) begin
          continue;
        end
        if (o.stuck && !o.stuck_seen) begin
          count++;
          if (report) begin
            fail($sformatf("stream %0d frame %0d: stuck event never arrived", s, o.number));
            outcomes[s][k].stuck_seen = 1'b1;
          end
        end
        if (o.class_en && !o.class_seen) begin
          count++;
          if (report) begin
            fail($sformatf("stream %0d frame %0d: class event never arrived", s, o.number));
            outcomes[s][k].class_seen = 1'b1;
          end
        end
      end
    end
    return count;
  endfunction

  // ================================================================ clocks
  task automatic start_clocks();
    real phase;
    fork
      begin
        phase = 0.001 * random_below(int'(core_period * 1000.0));
        #(phase);
        forever #(core_period / 2.0) core_clk = !core_clk && !core_hold;
      end
      begin
        #(0.001 * random_below(int'(rx_period * 1000.0)));
        forever #(rx_period / 2.0) rx_clk = ~rx_clk;
      end
      begin
        #(0.001 * random_below(int'(pclk_period * 1000.0)));
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      // scan_clk only reaches the idle side of the clock muxes in func mode,
      // so one run toggling it is enough and the others save its events.
      if (test_name == "config") begin
        #(0.001 * random_below(int'(scan_period * 1000.0)));
        forever #(scan_period / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  endtask

  // ================================================================ ingress generator
  frame_t      plan          [4][$];
  frame_t      g_frame       [4];
  frame_t      g_repeat      [4];
  bit          g_endless     [4];
  bit          g_active      [4];
  bit          g_gate        [4] = '{1, 1, 1, 1};
  bit          g_cut         [4];
  int          g_line        [4];
  int          g_word        [4];
  int          g_index       [4];
  int          g_extra       [4];
  int          g_after_fault [4];
  int          g_frames_done [4];
  int          g_gap_percent = 0;
  bit          sof_block     = 1'b0;
  realtime     sof_block_until = 0;
  int          probe_stream  = -1;
  int          rr_pointer    = 3;
  int          rx_up         = 0;
  event        frame_event;
  event        watch_event;
  int          watch_stream  = -1;
  int          watch_line;
  int          watch_word;

  bit          p_valid       = 1'b0;
  int          p_stream;
  logic [31:0] p_data;
  bit          p_sof;
  bit          p_eol;

  longint      words_sent    = 0;
  realtime     first_word_time = -1;
  realtime     last_word_time  = 0;

  function automatic bit can_start(int s);
    return (plan[s].size() > 0 || g_endless[s]) && g_gate[s] && !sof_block && $realtime >= sof_block_until;
  endfunction

  function automatic void begin_frame(int s);
    if (plan[s].size() == 0) begin
      plan[s].push_back(g_repeat[s]);
    end
    g_frame[s] = plan[s].pop_front();
    if (g_frame[s].cols == 0) begin
      g_frame[s].cols = r_cols;
      g_frame[s].rows = r_rows;
    end
    g_active[s]      = 1'b1;
    g_line[s]        = 0;
    g_word[s]        = 0;
    g_index[s]++;
    g_after_fault[s] = -1;
  endfunction

  function automatic void end_frame(int s);
    g_active[s] = 1'b0;
    g_frames_done[s]++;
    -> frame_event;
  endfunction

  always @(negedge rx_clk) begin
    int          chosen;
    bit          sof;
    bit          eol;
    bit          line_end;
    bit          is_probe;
    logic [31:0] data;
    int          last;

    // word sampled at the last rising edge
    rx_up = rx_rst_n ? rx_up + 1 : 0;
    if (p_valid && rx_up >= 6) begin
      model_word(p_stream, p_data, p_sof, p_eol);
    end
    p_valid = 1'b0;

    for (int s = 0; s < 4; s++) begin
      if (g_cut[s]) begin
        g_cut[s] = 1'b0;
        if (g_active[s]) begin
          end_frame(s);
        end
        g_extra[s] = 0;
      end
    end

    chosen   = -1;
    is_probe = 1'b0;
    sof      = 1'b0;
    eol      = 1'b0;
    data     = '0;
    if (probe_stream >= 0) begin
      chosen       = probe_stream;
      probe_stream = -1;
      is_probe     = 1'b1;
      sof          = 1'b1;
      data         = 32'h0080_0080;
    end else if (g_gap_percent == 0 || random_below(100) >= g_gap_percent) begin
      for (int k = 1; k <= 4; k++) begin
        int s;
        s = (rr_pointer + k) % 4;
        if (g_active[s] || can_start(s)) begin
          chosen = s;
          break;
        end
      end
    end

    if (chosen >= 0 && !is_probe) begin
      int s;
      s          = chosen;
      rr_pointer = s;
      if (!g_active[s]) begin
        begin_frame(s);
        sof = 1'b1;
      end else if (g_frame[s].fault == FAULT_EARLY && g_line[s] == g_frame[s].fault_line &&
                   g_word[s] == g_frame[s].fault_word) begin
        end_frame(s);
        begin_frame(s);
        sof = 1'b1;
      end

      if (g_extra[s] > 0) begin
        g_extra[s] = 0;
        data       = 32'h0080_0080;
        end_frame(s);
      end else begin
        last     = 32 * g_frame[s].cols - 1;
        line_end = (g_word[s] == last);
        eol      = line_end;
        if (g_line[s] == g_frame[s].fault_line && g_after_fault[s] < 0) begin
          if (g_frame[s].fault == FAULT_SHORT && g_word[s] == g_frame[s].fault_word) begin
            eol              = 1'b1;
            line_end         = 1'b1;
            g_after_fault[s] = 2;
          end
          if (g_frame[s].fault == FAULT_LONG && line_end) begin
            eol              = 1'b0;
            g_after_fault[s] = 2;
          end
        end
        data = {pixel(g_frame[s], s, g_index[s], 2 * g_word[s] + 1, g_line[s]),
                pixel(g_frame[s], s, g_index[s], 2 * g_word[s], g_line[s])};
        if (line_end) begin
          g_word[s] = 0;
          g_line[s]++;
          if (g_after_fault[s] > 0) begin
            g_after_fault[s]--;
            if (g_after_fault[s] == 0) begin
              end_frame(s);
            end
          end
          if (g_active[s] && g_frame[s].fault == FAULT_CUT && g_line[s] == g_frame[s].fault_line) begin
            end_frame(s);
          end
          if (g_active[s] && g_line[s] == 64 * g_frame[s].rows) begin
            if (g_frame[s].fault == FAULT_EXTRA) begin
              g_extra[s] = 1;
            end else begin
              end_frame(s);
            end
          end
        end else begin
          g_word[s]++;
        end
      end
      if (s == watch_stream && g_active[s] && g_line[s] == watch_line && g_word[s] == watch_word) begin
        watch_stream = -1;
        -> watch_event;
      end
    end

    if (chosen >= 0) begin
      rx_valid  <= 1'b1;
      rx_stream <= chosen[1:0];
      rx_data   <= data;
      rx_sof    <= sof;
      rx_eol    <= eol;
      p_valid    = 1'b1;
      p_stream   = chosen;
      p_data     = data;
      p_sof      = sof;
      p_eol      = eol;
      words_sent++;
      if (first_word_time < 0) begin
        first_word_time = $realtime;
      end
      last_word_time = $realtime;
    end else begin
      rx_valid  <= 1'b0;
      rx_sof    <= 1'b0;
      rx_eol    <= 1'b0;
      rx_data   <= '0;
    end
  end

  // ================================================================ event port
  int          ready_percent = 100;
  int          core_low      = 0;
  int          core_up       = 0;
  bit          last_valid    = 1'b0;
  bit          last_ready    = 1'b0;
  logic [63:0] last_data;
  realtime     presented_time;
  bit          core_reset_seen = 1'b0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  // Outputs are sampled and evt_ready is driven at the falling edge, half a
  // cycle from the edge that moves them, so the gated domain clock cannot race.
  // In test mode the domain clock is scan_clk or capture pulses of core_clk,
  // so the port is watched for changes instead, with evt_ready held high.
  // During the scan chain probe a change with evt_ready low is only counted,
  // because on a stitched netlist the first shift edge moves the event port
  // before scan_out can show the chains.
  bit          test_clocking   = 1'b0;
  bit          test_last_valid = 1'b0;
  logic [63:0] test_last_data  = '0;
  logic [63:0] test_words [$];
  bit          probe_active    = 1'b0;
  int          probe_changes   = 0;
  string       probe_first     = "";

  always @(negedge core_clk) begin
    if (test_clocking) begin
      if (test_last_valid && (evt_valid !== 1'b1 || evt_data !== test_last_data)) begin
        if (probe_active && !evt_ready) begin
          if (probe_changes == 0) begin
            probe_first = event_text(test_last_data);
          end
          probe_changes++;
        end else begin
          check(evt_ready, $sformatf("evt_valid or evt_data changed in test mode with evt_ready low: %s", event_text(test_last_data)));
        end
        test_words.push_back(test_last_data);
      end
      test_last_valid = (evt_valid === 1'b1);
      test_last_data  = evt_data;
    end
  end

  always @(negedge core_clk) begin
    bit quiet;
    if (test_clocking) begin
      last_valid = 1'b0;
    end else begin
      core_low = core_rst_n ? 0 : core_low + 1;
      core_up  = core_rst_n ? core_up + 1 : 0;
      quiet = core_reset_seen || !core_rst_n;
      core_reset_seen = 1'b0;

      if (core_low >= 6) begin
        check(evt_valid !== 1'b1, "evt_valid high while the core domain is in reset");
      end
      if (core_rst_n && core_up >= 1 && core_up <= 16) begin
        check(evt_valid !== 1'b1, $sformatf("evt_valid high %0d cycles after the core reset ended", core_up));
      end
      if (last_valid && !last_ready && !quiet) begin
        check(evt_valid === 1'b1, $sformatf("evt_valid dropped before acceptance: %s", event_text(last_data)));
        check(evt_data === last_data, $sformatf("evt_data changed before acceptance: %s, then %s",
                                                event_text(last_data), event_text(evt_data)));
      end
      if (evt_valid === 1'b1 && !(last_valid && !last_ready)) begin
        presented_time = $realtime;
      end

      evt_ready = (random_below(100) < ready_percent);
      if (evt_valid === 1'b1 && evt_ready && core_rst_n && core_up >= 1) begin
        accept_event(evt_data, presented_time);
      end
      last_valid = (evt_valid === 1'b1);
      last_ready = evt_ready;
      last_data  = evt_data;
    end
  end

  // ================================================================ APB master
  // Signals change at the falling edge of pclk and are sampled just before the
  // rising edge that ends the access phase.
  // One process runs the bus, so the many callers below stay small.
  bit          apb_busy = 1'b0;
  bit          apb_request_write;
  bit          apb_request_immediate;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_response_rdata;
  bit          apb_response_error;

  initial begin
    int waits;
    forever begin
      wait (apb_busy);
      if (!apb_request_immediate) begin
        @(negedge pclk);
      end
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_address;
      apb_pwdata  = apb_request_wdata;
      @(posedge pclk);
      @(negedge pclk);
      apb_penable = 1'b1;
      waits = 0;
      #(pclk_period / 2.0 - 0.05);
      while (apb_pready !== 1'b1 && waits < 16) begin
        waits++;
        #(pclk_period);
      end
      check(apb_pready === 1'b1, $sformatf("apb_pready low in the access phase at %h", apb_request_address));
      if (presetn && !apb_request_immediate) begin
        check(waits == 0, $sformatf("APB wait states (%0d) at %h", waits, apb_request_address));
      end
      apb_response_rdata = apb_prdata;
      apb_response_error = apb_pslverr;
      @(posedge pclk);
      #0.05;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_busy    = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit immediate = 1'b0);
    apb_request_write     = write;
    apb_request_address   = address;
    apb_request_wdata     = wdata;
    apb_request_immediate = immediate;
    apb_busy              = 1'b1;
    wait (!apb_busy);
    rdata = apb_response_rdata;
    error = apb_response_error;
  endtask

  function automatic bit write_out_of_range(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_GRID:   return data[4:0] < 8 || data[4:0] > 30 || data[12:8] < 2 || data[12:8] > 24;
      REG_SHIFT:  return data[3:0] < 1 || data[3:0] > 8;
      REG_FROZEN: return data[1:0] < 1 || data[11:8] < 1;
      default:    return 1'b0;
    endcase
  endfunction

  function automatic void model_register_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CTRL: r_class_en = int'(data[0]);
      REG_GRID: begin
        r_cols = int'(data[4:0]);
        r_rows = int'(data[12:8]);
      end
      REG_STATIC: begin
        r_act      = int'(data[3:0]);
        r_move_max = int'(data[25:16]);
      end
      REG_SHIFT: begin
        r_shift_min = int'(data[3:0]);
        r_margin    = int'(data[31:16]);
      end
      REG_FROZEN: begin
        r_frozen_m = int'(data[1:0]);
        r_frozen_k = int'(data[11:8]);
      end
      REG_ERROR: err_bits = err_bits & ~data[12:0];
      default: ;
    endcase
  endfunction

  // Configuration write with domains out of reset. New frames wait 1 us, so
  // that the handshake has delivered the value before the next frame start.
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          expected;
    expected = write_out_of_range(address, data);
    apb_access(1'b1, address, data, rdata, error);
    check(error == expected, $sformatf("write %h to %h: pslverr %0d, expected %0d", data, address, error, expected));
    if (!error) begin
      model_register_write(address, data);
    end
    sof_block_until = $realtime + 1000.0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    check(!error, $sformatf("read of %h: unexpected pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
  endtask

  function automatic logic [31:0] expected_config(logic [11:0] address);
    case (address)
      REG_CTRL:   return {31'd0, r_class_en[0]};
      REG_GRID:   return {19'd0, r_rows[4:0], 3'd0, r_cols[4:0]};
      REG_STATIC: return {6'd0, r_move_max[9:0], 12'd0, r_act[3:0]};
      REG_SHIFT:  return {r_margin[15:0], 12'd0, r_shift_min[3:0]};
      REG_FROZEN: return {20'd0, r_frozen_k[3:0], 6'd0, r_frozen_m[1:0]};
      default:    return 32'd0;
    endcase
  endfunction

  task automatic check_config();
    reg_expect(REG_ID,     32'h4646_4401,              '1, "ID");
    reg_expect(REG_CTRL,   expected_config(REG_CTRL),   '1, "CTRL");
    reg_expect(REG_GRID,   expected_config(REG_GRID),   '1, "GRID");
    reg_expect(REG_STATIC, expected_config(REG_STATIC), '1, "STATIC");
    reg_expect(REG_SHIFT,  expected_config(REG_SHIFT),  '1, "SHIFT");
    reg_expect(REG_FROZEN, expected_config(REG_FROZEN), '1, "FROZEN");
  endtask

  // Status copies are at most about 20 pclk cycles old, so wait 40 first.
  task automatic check_registers_now();
    logic [31:0] expected;
    repeat (40) @(posedge pclk);
    check_config();
    reg_expect(REG_RESET_STATUS, 32'd0, '1, "RESET_STATUS");
    reg_expect(REG_ERROR, {19'd0, err_bits}, {19'd0, ~err_mask}, "ERROR");
    for (int s = 0; s < 4; s++) begin
      logic [11:0] base;
      base     = REG_STREAM + 12'(16 * s);
      expected = {8'd0, c_run[s][3:0], 3'd0, st_yv[s][0], st_y[s][4:0], 1'b0, st_xv[s][0], st_x[s][4:0],
                  1'b0, st_stuck[s][0], st_class[s][1:0]};
      reg_expect(base,         expected, 32'h00F1_FFF7, $sformatf("STREAM%0d_STATE", s));
      reg_expect(base + 12'h4, {6'd0, st_mov[s][9:0], 6'd0, st_rep[s][9:0]}, '1, $sformatf("STREAM%0d_TILES", s));
      reg_expect(base + 12'h8, {c_complete[s][15:0], c_decided[s][15:0]}, '1, $sformatf("STREAM%0d_FRAMES", s));
      reg_expect(base + 12'hC, {c_errors[s][15:0], c_started[s][15:0]}, '1, $sformatf("STREAM%0d_RX", s));
    end
    reg_expect(REG_EVENTS, {ev_dropped[15:0], ev_sent[15:0]}, '1, "EVENTS");
    check(scan_out === 24'd0, $sformatf("scan_out %h with test_mode low", scan_out));
  endtask

  bit check_busy = 1'b0;

  initial begin
    forever begin
      wait (check_busy);
      check_registers_now();
      check_busy = 1'b0;
    end
  end

  task automatic check_registers();
    check_busy = 1'b1;
    wait (!check_busy);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERROR, 32'h0000_1FFF);
    err_mask = '0;
    reg_expect(REG_ERROR, 32'd0, '1, "ERROR after clearing");
  endtask

  // ================================================================ resets
  task automatic assert_resets(bit rx, bit core, bit apb);
    sof_block = 1'b1;
    if (rx)   rx_rst_n   = 1'b0;
    if (core) core_rst_n = 1'b0;
    if (apb)  presetn    = 1'b0;
  endtask

  task automatic release_resets(bit rx, bit core, bit apb);
    if (rx)   rx_rst_n   = 1'b1;
    if (core) core_rst_n = 1'b1;
    if (apb)  presetn    = 1'b1;
    sof_block_until = $realtime + 1000.0;
    sof_block       = 1'b0;
  endtask

  task automatic cut_frames();
    for (int s = 0; s < 4; s++) begin
      g_cut[s] = 1'b1;
    end
  endtask

  // An access to a register of a domain in reset, once the request has crossed.
  task automatic check_in_reset(bit rx, bit core, bit status);
    logic [31:0] data;
    bit          error;
    repeat (4) @(posedge pclk);
    if (status) begin
      reg_expect(REG_RESET_STATUS, {30'd0, core, rx}, 32'h3, "RESET_STATUS during reset");
    end
    if (rx) begin
      apb_access(1'b1, REG_GRID, 32'h0000_0208, data, error);
      check(error, "write to GRID while the rx domain is in reset: no pslverr");
    end else if (core) begin
      apb_access(1'b0, REG_STREAM + 12'h8, 32'd0, data, error);
      check(error && data == 32'd0, $sformatf("read of STREAM0_FRAMES in core reset: pslverr %0d data %h", error, data));
    end
  endtask

  // First access after a release: either refused with pslverr or taken, and
  // the readback must agree with what the response said.
  task automatic first_cycle_write(logic [11:0] address, logic [31:0] data, bit apb_was_reset);
    logic [31:0] rdata;
    bit          error;
    logic [31:0] previous_value;
    previous_value = expected_config(address);
    apb_access(1'b1, address, data, rdata, error, 1'b1);
    if (apb_was_reset) begin
      $display("CHECK first APB write after presetn, pslverr %0d: must be ignored", error);
    end else begin
      $display("CHECK first APB write after release to %h: pslverr %0d", address, error);
      if (!error) begin
        model_register_write(address, data);
      end
    end
    sof_block_until = $realtime + 1000.0;
    repeat (10) @(posedge pclk);
    reg_expect(address, apb_was_reset ? previous_value : expected_config(address), '1, "register after the first-cycle write");
  endtask

  // ================================================================ test tasks
  task automatic bring_up();
    rx_rst_n   = 1'b0;
    core_rst_n = 1'b0;
    presetn    = 1'b0;
    #200;
    release_resets(1'b1, 1'b1, 1'b1);
    #1000;
  endtask

  task automatic push(int s, frame_t f);
    plan[s].push_back(f);
  endtask

  function automatic bit generator_busy();
    for (int s = 0; s < 4; s++) begin
      if (g_active[s] || plan[s].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The model takes a word one falling edge after it is driven, so let the
  // last word reach it before returning.
  task automatic wait_idle();
    while (generator_busy()) @(frame_event);
    repeat (2) @(negedge rx_clk);
  endtask

  task automatic wait_frames(int s, int count);
    while (g_frames_done[s] < count) @(frame_event);
    repeat (2) @(negedge rx_clk);
  endtask

  task automatic wait_position(int s, int line, int word);
    watch_stream = s;
    watch_line   = line;
    watch_word   = word;
    @(watch_event);
  endtask

  task automatic drain_now(real timeout_ns);
    realtime start;
    start = $realtime;
    #200;
    while (outstanding($realtime, 1'b0) > 0 && $realtime - start < timeout_ns) begin
      #500;
    end
    void'(outstanding($realtime, 1'b1));
    #2000;
  endtask

  bit  drain_busy = 1'b0;
  real drain_timeout;

  initial begin
    forever begin
      wait (drain_busy);
      drain_now(drain_timeout);
      drain_busy = 1'b0;
    end
  end

  task automatic drain(real timeout_ns);
    drain_timeout = timeout_ns;
    drain_busy    = 1'b1;
    wait (!drain_busy);
  endtask

  function automatic frame_t texture(int pattern, int dx = 0, int dy = 0, int noise = 0);
    frame_t f;
    f       = frame_default(0, 0);
    f.seed  = pattern;
    f.dx    = dx;
    f.dy    = dy;
    f.noise = noise;
    return f;
  endfunction

  function automatic frame_t flat(int level, int noise = 0);
    frame_t f;
    f       = frame_default(0, 0);
    f.scene = SCENE_FLAT;
    f.level = level;
    f.noise = noise;
    return f;
  endfunction

  function automatic frame_t fog(int pattern, int dx);
    frame_t f;
    f       = frame_default(0, 0);
    f.scene = SCENE_FOG;
    f.seed  = pattern;
    f.dx    = dx;
    return f;
  endfunction

  function automatic frame_t block(int level, int block_level, int block2_level = 128, int block3_level = 128);
    frame_t f;
    f              = frame_default(0, 0);
    f.scene        = SCENE_BLOCK;
    f.level        = level;
    f.block_level  = block_level;
    f.block2_level = block2_level;
    f.block3_level = block3_level;
    return f;
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // class events of stream s that matched a decided frame, of any class
  function automatic int class_events(int s);
    int count;
    count = 0;
    for (int c = 0; c < 4; c++) begin
      count += seen_class[s][c];
    end
    return count;
  endfunction

  function automatic void snapshot_class(output int copy [4][4]);
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        copy[s][c] = seen_class[s][c];
      end
    end
  endfunction

  // ================================================================ workload
  // Four streams back to back at full width: two moving, one static with
  // noise and one repeating exactly, so every unit and event type is busy.
  // Streams end their frames in order 0 to 3, so the static stream 2 is
  // classified after both moving streams, and FROZEN_M 1 makes it frozen.
  task automatic test_workload();
    int  frames;
    real gpix;
    frames = plusarg_int("frames", 2);
    bring_up();
    reg_write(REG_GRID, 32'h0000_021E);
    reg_write(REG_FROZEN, 32'h0000_0101);
    #1000;
    for (int i = 0; i < frames; i++) begin
      push(0, texture(11, 32 * i, 0));
      push(1, texture(12, 0, 16 * i));
      push(2, texture(13, 0, 0, 5));
      push(3, texture(14));
    end
    measure_latency = 1'b1;
    words_sent      = 0;
    first_word_time = -1;
    wait_idle();
    gpix = 2.0 * words_sent / (last_word_time - first_word_time + rx_period);
    $display("CHECK workload: %0d words on four streams, %0d frames each, 30 x 2 grid", words_sent, frames);
    $display("FIGURE ingress_gpix_s %0.4f", gpix);
    check(gpix >= 1.2, $sformatf("ingress rate %0.4f Gpixel/s under 1.2", gpix));
    drain(200000.0);
    measure_latency = 1'b0;
    $display("FIGURE correlation_cycles %0d", $rtoi(class_latency_last + 0.5));
    $display("FIGURE stuck_latency_cycles %0d", $rtoi(stuck_latency_max + 0.5));
    check(seen_stuck[3] == frames - 1, $sformatf("stream 3 repeats: %0d stuck events, expected %0d", seen_stuck[3], frames - 1));
    check(frames < 2 || seen_class[2][CLASS_FROZEN] >= 1, "static stream 2 never frozen beside two moving streams");
    check(frames < 2 || seen_class[0][CLASS_LIVE] >= 1, "moving stream 0 never live");
    check_registers();
  endtask

  // ================================================================ stuck cases
  task automatic test_stuck();
    frame_t a;
    frame_t b;
    frame_t c;
    frame_t poked;
    frame_t last [4];
    int     base_stuck [4];
    bit     thresh_checked;

    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    reg_write(REG_STATIC, 32'h0008_000D);
    #1000;

    // one-pixel change, alternating and repeated frames, sub-block means
    a            = texture(21);
    b            = texture(22);
    c            = texture(23);
    poked        = a;
    poked.poke_x = 100;
    poked.poke_y = 70;
    push(0, a);                  push(0, poked);
    push(1, block(128, 255, 16)); push(1, block(128, 200, 80, 0)); push(1, block(128, 255, 80, 0));
    push(2, a);                  push(2, b);                  push(2, b);
    push(3, a);                  push(3, b);                  push(3, a);
    // ACT_THRESH 14 is written between the tile-row 0 and tile-row 1
    // records of frame 2, and must wait for frame 3.
    wait_frames(1, 1);
    wait_position(1, 70, 0);
    reg_write(REG_STATIC, 32'h0008_000E);

    // Between the tile rows of the third frames the engines hold part counts,
    // and the status must still show the second frames (stream 2: rep 0, mov 15).
    wait_frames(2, 2);
    wait_position(2, 100, 0);
    $display("CHECK STREAMn_TILES in the middle of a frame: counts of the last decided frame");
    for (int s = 0; s < 4; s++) begin
      reg_expect(REG_STREAM + 12'(16 * s) + 12'h4, {6'd0, st_mov[s][9:0], 6'd0, st_rep[s][9:0]}, '1,
                 $sformatf("STREAM%0d_TILES in the middle of a frame", s));
    end
    wait_idle();
    drain(100000.0);
    $display("CHECK design review R2: one-pixel change, A B A and A B B at 8 x 2 back to back; R1: sub-block means");
    check(seen_stuck[0] == 0, $sformatf("stream 0 (A A'): %0d stuck events, expected 0", seen_stuck[0]));
    check(seen_stuck[3] == 0, $sformatf("stream 3 (A B A): %0d stuck events, expected 0", seen_stuck[3]));
    check(seen_stuck[2] == 1, $sformatf("stream 2 (A B B): %0d stuck events, expected 1", seen_stuck[2]));
    check(st_rep[0] == 15, $sformatf("stream 0: %0d repeating tiles after a one-pixel change, expected 15", st_rep[0]));
    thresh_checked = 1'b0;
    // Tile 8 steps between means 63 and 50 and tile 9 between 4 and 20. Tile 2
    // steps from 32 to 0 on its lower-left sub-block, the smallest step whose
    // difference needs bit 5.
    foreach (outcomes[1][k]) begin
      if (outcomes[1][k].number == 2) check(outcomes[1][k].mov == 3, "model: activities 13, 15 and 15 not moving at 13");
      if (outcomes[1][k].number == 3) begin
        check(outcomes[1][k].mov == 0, "model: activity 13 moving at 14");
        thresh_checked = 1'b1;
      end
    end
    check(thresh_checked, "stream 1 frame 3 was not decided");

    // four streams stuck in one frame, evt_ready high and then random
    last[0] = poked;
    last[1] = block(128, 255, 80, 0);
    last[2] = b;
    last[3] = a;
    for (int s = 0; s < 4; s++) begin
      base_stuck[s] = seen_stuck[s];
      push(s, last[s]);
      push(s, last[s]);
    end
    measure_latency = 1'b1;
    wait_frames(0, g_frames_done[0] + 1);
    wait_position(0, 64, 0);
    measure_latency = 1'b0;
    ready_percent = 30;
    wait_idle();
    drain(100000.0);
    ready_percent = 100;
    $display("CHECK design review R8: four streams stuck together, evt_ready high, then 30%% random");
    for (int s = 0; s < 4; s++) begin
      check(seen_stuck[s] - base_stuck[s] == 2,
            $sformatf("stream %0d: %0d stuck events in the joint frames, expected 2", s, seen_stuck[s] - base_stuck[s]));
    end
    check(stuck_latency_count == 4, $sformatf("%0d stuck latencies measured, expected 4", stuck_latency_count));
    $display("FIGURE stuck_latency_cycles %0d", $rtoi(stuck_latency_max + 0.5));
    check_registers();

    // Twelve events made with evt_ready low (three streams, two frames)
    // overflow both queues of four. Those that are delivered must come in
    // order, and the rest are counted.
    begin
      int accepted_before;
      int delivered;
      ready_percent    = 0;
      events_droppable = 1'b1;
      accepted_before  = events_accepted;
      for (int s = 0; s < 3; s++) begin
        push(s, last[s]);
        push(s, last[s]);
      end
      wait_idle();
      #5000;
      // evt_valid never waits for evt_ready, so the oldest event is on the port
      check(evt_valid === 1'b1, "events made with evt_ready low are not presented");
      events_droppable = 1'b0;
      ready_percent    = 100;
      drain(100000.0);
      delivered  = events_accepted - accepted_before;
      ev_dropped = 12 - delivered;
      err_bits[12] = 1'b1;
      $display("CHECK event queues full: %0d of 12 events delivered", delivered);
      check(delivered >= 8 && delivered < 12, $sformatf("%0d of 12 events delivered past two full queues", delivered));
      check_registers();
      clear_errors();
    end
  endtask

  // ================================================================ scene classification
  task automatic test_scenes();
    int frames;
    int k;
    int phase_start [4][4];
    int valid_start [4];

    frames = plusarg_int("frames", 3);
    k      = plusarg_int("k", 2);
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    reg_write(REG_FROZEN, {20'd0, k[3:0], 8'h02});
    #1000;

    // One stream shifting 2 bins with fog-like low contrast (luma 120 to
    // 127), a featureless noisy stream and a static noisy one. A false shift
    // on the featureless stream would add a second moving stream and make
    // stream 3 frozen. The static streams start a frame later, as only
    // their frames classified after a motion frame of stream 0 count.
    for (int i = 0; i < frames; i++) begin
      push(0, fog(45, 32 * i));
    end
    wait_frames(0, 1);
    for (int i = 1; i < frames; i++) begin
      push(1, flat(100, 19));
      push(3, texture(44, 0, 0, 3));
    end
    wait_idle();
    drain(100000.0);
    $display("CHECK design review R3 and R10: one fog-like stream shifting 2 bins for %0d frames, a featureless and a static noisy stream", frames);
    for (int s = 1; s < 4; s += 2) begin
      check(seen_class[s][CLASS_FROZEN] == 0, $sformatf("stream %0d frozen with only one moving stream", s));
      check(seen_class[s][CLASS_PARKED] == frames - 2,
            $sformatf("stream %0d: %0d parked frames, expected %0d", s, seen_class[s][CLASS_PARKED], frames - 2));
    end
    check(seen_valid_x[0] == frames - 1, $sformatf("fog stream 0: %0d valid shifts in %0d frames", seen_valid_x[0], frames - 1));
    check(seen_valid_x[1] + seen_valid_y[1] == 0, "featureless stream 1 gave a valid shift");
    check(st_x[3] == 0 && st_xv[3] == 1, $sformatf("static stream 3: shift %0d valid %0d", st_x[3], st_xv[3]));
    check(c_run[0] >= k, $sformatf("moving stream 0 run count %0d under FROZEN_K", c_run[0]));

    // A second stream shifting 2 bins: the static streams become frozen
    // once both moving streams have K frames of motion.
    // Stream 1 changes scene alone first, so that all four streams then end
    // each frame together.
    snapshot_class(phase_start);
    push(1, texture(42));
    wait_idle();
    for (int i = 1; i <= k; i++) begin
      push(0, fog(45, 32 * (frames + i - 1)));
      push(1, texture(42, 32 * i));
      push(2, texture(43, 0, 0, 3));
      push(3, texture(44, 0, 0, 3));
    end
    wait_idle();
    drain(100000.0);
    $display("CHECK design review R3: two moving streams, FROZEN_K %0d", k);
    check(seen_class[3][CLASS_FROZEN] - phase_start[3][CLASS_FROZEN] >= 1, "stream 3 not frozen beside two moving streams");
    check(seen_class[2][CLASS_FROZEN] - phase_start[2][CLASS_FROZEN] >= 1, "stream 2 not frozen beside two moving streams");
    $display("CHECK design review R11: four streams end each frame together, no overrun");
    check_registers();

    // FROZEN_K 15 for one more static frame of stream 3. No stream has run
    // that long, so the frame is parked, while the K of the frame classified
    // before it would make it frozen.
    check(c_run[0] >= k && c_run[1] >= k, $sformatf("model: run counts %0d and %0d under FROZEN_K", c_run[0], c_run[1]));
    reg_write(REG_FROZEN, 32'h0000_0F02);
    snapshot_class(phase_start);
    push(3, texture(44, 0, 0, 3));
    wait_idle();
    drain(100000.0);
    $display("CHECK FROZEN_K written between two streams' frames applies to the next frame alone");
    check(seen_class[3][CLASS_PARKED] - phase_start[3][CLASS_PARKED] == 1, "stream 3 not parked with FROZEN_K 15");
  endtask

  // ================================================================ configuration and grid
  task automatic test_config();
    frame_t f;
    int     class_before;
    int     stuck_class_before;
    int     stuck_before;

    bring_up();
    $display("CHECK register defaults after reset");
    check_registers();
    reg_expect(12'h100, 32'd0, '1, "unmapped address");
    reg_expect(REG_GRID + 12'h2, expected_config(REG_GRID), '1, "GRID with paddr[1:0] set");

    $display("CHECK out-of-range writes are refused");
    reg_write(REG_GRID,   32'h0000_0207);
    reg_write(REG_GRID,   32'h0000_021F);
    reg_write(REG_GRID,   32'h0000_0108);
    reg_write(REG_GRID,   32'h0000_1908);
    reg_write(REG_SHIFT,  32'h0020_0000);
    reg_write(REG_SHIFT,  32'h0020_0009);
    reg_write(REG_FROZEN, 32'h0000_0800);
    reg_write(REG_FROZEN, 32'h0000_0002);
    reg_write(REG_STATIC, 32'h0014_0003);
    reg_write(REG_SHIFT,  32'h0028_0002);
    reg_write(REG_FROZEN, 32'h0000_0503);
    check_config();
    reg_write(REG_STATIC, 32'h0008_0002);
    reg_write(REG_SHIFT,  32'h0020_0001);
    reg_write(REG_FROZEN, 32'h0000_0802);

    // Grid A, then B between the two streams' frame starts, then C, with
    // class events off. B has 17 rows, so its last tile row needs bit 4 of
    // the row fields. Stream 0 sends B twice, and the repeat must be decided
    // stuck over all 136 tiles. C changes COLS.
    reg_write(REG_GRID, 32'h0000_0208);
    reg_write(REG_CTRL, 32'd0);
    #1000;
    push(0, texture(51));
    push(1, texture(52));
    wait_idle();
    g_gate[1] = 1'b0;
    reg_write(REG_GRID, 32'h0000_1108);
    #1000;
    push(0, texture(51)); push(0, texture(51));
    push(1, texture(52)); push(1, texture(52));
    wait_frames(0, g_frames_done[0] + 1);
    wait_position(0, 20, 0);
    reg_write(REG_GRID, 32'h0000_020A);
    #1000;
    g_gate[1] = 1'b1;
    push(0, texture(51));
    wait_idle();
    drain(100000.0);
    $display("CHECK grid A 8 x 2, B 8 x 17, C 10 x 2 between two streams' frame starts");
    check(seen_stuck[0] == 1, $sformatf("stream 0 (A B B C): %0d stuck events, expected 1", seen_stuck[0]));
    check(st_rep[0] == 136, $sformatf("model: stream 0 B B has %0d repeating tiles, expected 136", st_rep[0]));
    check(seen_stuck[1] == 1, $sformatf("stream 1 (A C C): %0d stuck events, expected 1", seen_stuck[1]));
    check(c_complete[0] == 4 && c_decided[0] == 1, "model: stream 0 frames were decided across grids");
    $display("CHECK CTRL.CLASS_EN 0: stuck events only");
    check(seen_class[1][CLASS_STUCK] == 0, "class event with CLASS_EN 0");
    check_registers();

    // CLASS_EN is bit 0 of CTRL and the other bits are reserved: a write with
    // every bit but bit 0 set keeps class events off, and a write of bit 0
    // alone turns them on. Each is read back and seen at the event port on a
    // repeat of stream 0's last frame, which is decided stuck.
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    $display("CHECK CTRL written FFFFFFFE: CLASS_EN 0, no class event");
    reg_expect(REG_CTRL, 32'h0000_0000, '1, "CTRL after a write of FFFFFFFE");
    class_before = class_events(0);
    stuck_before = seen_stuck[0];
    #1000;
    push(0, texture(51));
    wait_idle();
    drain(100000.0);
    check(seen_stuck[0] == stuck_before + 1,
          $sformatf("stream 0 repeat with CTRL FFFFFFFE: %0d stuck events, expected 1", seen_stuck[0] - stuck_before));
    check(class_events(0) == class_before,
          $sformatf("stream 0 repeat with CTRL FFFFFFFE: %0d class events, expected 0", class_events(0) - class_before));
    reg_write(REG_CTRL, 32'h0000_0001);
    $display("CHECK CTRL written 00000001: CLASS_EN 1, one class event");
    reg_expect(REG_CTRL, 32'h0000_0001, '1, "CTRL after a write of 00000001");
    class_before       = class_events(0);
    stuck_class_before = seen_class[0][CLASS_STUCK];
    stuck_before = seen_stuck[0];
    #1000;
    push(0, texture(51));
    wait_idle();
    drain(100000.0);
    check(seen_stuck[0] == stuck_before + 1,
          $sformatf("stream 0 repeat with CTRL 00000001: %0d stuck events, expected 1", seen_stuck[0] - stuck_before));
    check(class_events(0) == class_before + 1 && seen_class[0][CLASS_STUCK] == stuck_class_before + 1,
          $sformatf("stream 0 repeat with CTRL 00000001: %0d class events, %0d of class stuck, expected 1 of class stuck",
                    class_events(0) - class_before, seen_class[0][CLASS_STUCK] - stuck_class_before));
    check_registers();

    // an APB reset alone restores the defaults in every domain
    reg_write(REG_CTRL, 32'd1);
    reg_write(REG_STATIC, 32'h0008_0005);
    reg_write(REG_FROZEN, 32'h0000_0303);
    #1000;
    @(posedge pclk);
    #1;
    assert_resets(1'b0, 1'b0, 1'b1);
    #80;
    @(posedge pclk);
    #0.1;
    release_resets(1'b0, 1'b0, 1'b1);
    first_cycle_write(REG_STATIC, 32'h0008_0009, 1'b1);
    $display("CHECK presetn alone: registers read their defaults");
    check_config();
    #1000;
    f            = texture(54);
    f.cols       = 8;
    f.rows       = 2;
    f.fault      = FAULT_CUT;
    f.fault_line = 2;
    push(0, f);
    wait_idle();
    repeat (40) @(posedge pclk);
    $display("CHECK presetn alone: the rx domain cuts 30-column lines again");
    reg_expect(REG_ERROR, 32'h0000_0001, 32'h0000_0001, "ERROR.FRAME_ERR after an 8 x 2 frame on the default grid");
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    ready_percent = 0;
    push(0, block(128, 128));
    push(0, block(128, 140));
    wait_idle();
    $display("CHECK presetn alone: the core uses the default ACT_THRESH");
    check(st_mov[0] == 1, $sformatf("model: %0d moving tiles with the default threshold", st_mov[0]));
    check_test_clocking(block(128, 140));
    clear_errors();
  endtask

  // Column projection of a noiseless frame, as the core accumulates it
  function automatic void column_projection(frame_t f, int s, output int col [120]);
    int partial [120];
    for (int j = 0; j < 120; j++) begin
      col[j] = 0;
    end
    for (int l = 0; l < 64 * f.rows; l++) begin
      for (int j = 0; j < 4 * f.cols; j++) begin
        partial[j] = 0;
      end
      for (int x = 0; x < 64 * f.cols; x++) begin
        partial[x / 16] += int'(pixel(f, s, 0, x, l) & 16'h00FF);
      end
      for (int j = 0; j < 4 * f.cols; j++) begin
        col[j] += (partial[j] + l % 128) / 128;
      end
    end
  endfunction

  // ================================================================ scan chain probe
  // The RTL ties scan_out low, while a stitched netlist shows its chain tails
  // there in test mode. scan_in toggles on every shift edge, so each tail
  // toggles once the pattern has passed through its chain, whatever the
  // inversions along it. The probe runs two edges past the specification's
  // longest chain.
  localparam int CHAIN_LENGTH_MAX = 700;

  logic [23:0] chain_high;
  logic [23:0] chain_low;

  task automatic probe_scan_chains(output bit found);
    found      = 1'b0;
    chain_high = '0;
    chain_low  = '0;
    for (int i = 0; i < CHAIN_LENGTH_MAX + 2; i++) begin
      scan_in = {24{i[0]}};
      @(negedge scan_clk);
      found = found || (scan_out !== 24'd0);
      for (int b = 0; b < 24; b++) begin
        chain_high[b] = chain_high[b] || (scan_out[b] === 1'b1);
        chain_low[b]  = chain_low[b] || (scan_out[b] === 1'b0);
      end
    end
    scan_in = '0;
  endtask

  // Shifting has replaced the state of every domain, so all three resets are
  // applied in func mode and the design must come back as from power-up.
  task automatic recover_after_shift();
    int stuck_before;

    // Full reset in func mode. Whatever the port shows before the reset has
    // acted is left unchecked and dropped.
    ready_percent = 100;
    @(negedge pclk);
    test_mode = 1'b0;
    assert_resets(1'b1, 1'b1, 1'b1);
    @(negedge core_clk);
    test_clocking = 1'b0;
    test_words.delete();
    #200;
    release_resets(1'b1, 1'b1, 1'b1);
    #1000;
    $display("CHECK after shift and a full reset: registers read their reset values");
    check_registers();

    // one repeated frame pair
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    stuck_before = seen_stuck[0];
    push(0, texture(56));
    push(0, texture(56));
    wait_idle();
    drain(100000.0);
    $display("CHECK after shift and a full reset: a repeated frame is stuck");
    check(seen_stuck[0] == stuck_before + 1,
          $sformatf("%0d stuck events for a repeated frame after the reset, expected 1", seen_stuck[0] - stuck_before));
    check_registers();
  endtask

  // ================================================================ test-mode clocking
  // Four events wait at the port with evt_ready low, the class event of the
  // frame before and those of two more frames. In capture mode the
  // core domain then moves only on the edge already enabled when test_mode
  // rose and on the two pulses of each rising test_trigger. In shift mode the
  // RTL, which has no scan muxes, runs its functional logic on scan_clk and
  // drains the rest. A netlist with chains shifts them instead, which the
  // scan shift simulation covers, so here it only has to recover.
  task automatic check_test_clocking(frame_t previous);
    bit     chains;
    int     entry;
    int     number;
    int     shift;
    bit     valid;
    bit     step_checked;
    longint spread;
    int     cur_col [120];
    int     old_col [120];
    frame_t step_up;

    // The next frame steps from luma 64 to 255 halfway across, and its
    // repeat follows. SHIFT_MARGIN one above the column spread against the
    // previous frame leaves the best column shift just invalid.
    previous.cols        = 8;
    previous.rows        = 2;
    step_up              = flat(64);
    step_up.cols         = 8;
    step_up.rows         = 2;
    step_up.scene        = SCENE_EDGE;
    step_up.block_level  = 255;
    step_up.edge_x       = 256;
    column_projection(step_up, 0, cur_col);
    column_projection(previous, 0, old_col);
    correlate(cur_col, old_col, 32, 0, shift, valid, spread);
    check(spread > 0 && spread < 65535, $sformatf("model: step frame spread %0d", spread));
    reg_write(REG_SHIFT, {16'(spread + 1), 16'h0001});
    #1000;
    number        = c_complete[0] + 1;
    ready_percent = 0;
    push(0, step_up);
    push(0, step_up);
    wait_idle();
    #5000;
    check(evt_valid === 1'b1, "events made with evt_ready low are not presented");
    step_checked = 1'b0;
    foreach (outcomes[0][k]) begin
      if (outcomes[0][k].number == number) begin
        check(outcomes[0][k].x == shift && !outcomes[0][k].xv, "model: step frame shift not just under SHIFT_MARGIN");
        step_checked = 1'b1;
      end
    end
    check(step_checked, "step frame was not decided");

    // bench monitor off
    @(negedge core_clk);
    test_clocking   = 1'b1;
    test_last_valid = (evt_valid === 1'b1);
    test_last_data  = evt_data;
    test_words.delete();

    // capture mode, entered while scan_clk is low
    do @(negedge core_clk); while (scan_clk !== 1'b0);
    test_mode = 1'b1;
    evt_ready = 1'b1;
    #200;
    entry = test_words.size();
    $display("CHECK capture mode: %0d event accepted on entry, then one rising test_trigger", entry);
    check(entry <= 1, $sformatf("%0d events accepted in capture mode before any test_trigger", entry));
    test_trigger = 1'b1;
    #100;
    check(test_words.size() - entry == 2,
          $sformatf("%0d events accepted for one rising test_trigger, expected 2", test_words.size() - entry));
    test_trigger = 1'b0;
    #100;
    check(test_words.size() - entry == 2, "events accepted after test_trigger fell");
    check(evt_valid === 1'b1, "event port empty after the capture pulses");

    // Shift mode, scan_en changing while scan_clk is low. evt_ready stays low
    // through the probe and rises only once the mux has switched, so every
    // acceptance needs a scan_clk edge.
    evt_ready     = 1'b0;
    probe_changes = 0;
    probe_active  = 1'b1;
    @(negedge scan_clk);
    scan_en = 1'b1;
    probe_scan_chains(chains);

    // The probe ends with scan_clk low, so a netlist with chains leaves shift
    // at once and no further edge moves the port.
    if (chains) begin
      $display("CHECK shift mode: chain tails at scan_out, so the netlist is scan-stitched and must recover from a full reset");
      check(chain_high == '1 && chain_low == '1,
            $sformatf("scan_out in %0d shift edges: bits never high %h, never low %h",
                      CHAIN_LENGTH_MAX + 2, ~chain_high, ~chain_low));
      scan_en = 1'b0;
      #20;
      evt_ready    = 1'b1;
      probe_active = 1'b0;
      recover_after_shift();
      return;
    end

    probe_active = 1'b0;
    $display("CHECK shift mode: scan_out low for %0d shift edges, so the core domain runs on scan_clk", CHAIN_LENGTH_MAX + 2);
    check(probe_changes == 0,
          $sformatf("evt_valid or evt_data changed %0d times in shift mode with evt_ready low, first: %s", probe_changes, probe_first));
    evt_ready = 1'b1;
    #200;
    check(test_words.size() == 4 && evt_valid === 1'b0,
          $sformatf("%0d of 4 events accepted in shift mode, evt_valid %b", test_words.size(), evt_valid));
    @(negedge scan_clk);
    scan_en = 1'b0;
    #20;

    // back to func mode, switching the APB clock while pclk is low
    @(negedge pclk);
    test_mode = 1'b0;
    #50;
    @(negedge core_clk);
    test_clocking = 1'b0;
    ready_percent = 100;
    foreach (test_words[i]) begin
      accept_event(test_words[i], $realtime);
    end
    drain(20000.0);
    check_registers();
  endtask

  // ================================================================ malformed input
  // Each faulty frame repeats the one before it, so only the missing decision
  // tells it apart; the next frame must only write history.
  task automatic test_malformed();
    frame_t a [4];
    frame_t bad;

    // SHIFT_MIN 8 and SHIFT_MARGIN 65535 make every shift invalid here.
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    reg_write(REG_SHIFT, 32'hFFFF_0008);
    #1000;
    for (int s = 0; s < 4; s++) begin
      a[s] = texture(61 + s);
      push(s, a[s]);
    end
    bad = a[0]; bad.fault = FAULT_SHORT; bad.fault_line = 5;  bad.fault_word = 100;
    push(0, bad);
    bad = a[1]; bad.fault = FAULT_LONG;  bad.fault_line = 7;
    push(1, bad);
    bad = a[2]; bad.fault = FAULT_EARLY; bad.fault_line = 9;  bad.fault_word = 17;
    push(2, bad);
    bad = a[3]; bad.fault = FAULT_EXTRA;
    push(3, bad);
    for (int s = 0; s < 4; s++) begin
      push(s, a[s]);
      push(s, a[s]);
    end
    wait_idle();
    drain(100000.0);
    $display("CHECK short line, long line, early rx_sof and a word after a complete frame");
    for (int s = 0; s < 3; s++) begin
      check(seen_stuck[s] == 1, $sformatf("stream %0d: %0d stuck events, expected 1", s, seen_stuck[s]));
    end
    check(seen_stuck[3] == 2, $sformatf("stream 3: %0d stuck events, expected 2", seen_stuck[3]));
    check(err_bits[3:0] == 4'hF, "model: four frame errors");
    check_registers();
    clear_errors();
  endtask

  // ================================================================ resets
  task automatic endless_static(int seed_base, int streams);
    for (int s = 0; s < streams; s++) begin
      g_repeat[s]  = texture(seed_base + s);
      g_endless[s] = 1'b1;
    end
  endtask

  // Complete frames after the reset: the second one must be stuck.
  task automatic check_recovery(string what, int frames_needed, int streams);
    int stuck_before [4];
    int done_before  [4];
    repeat (2) @(negedge rx_clk);
    for (int s = 0; s < streams; s++) begin
      stuck_before[s] = seen_stuck[s];
      done_before[s]  = g_frames_done[s];
    end
    for (int s = 0; s < streams; s++) begin
      wait_frames(s, done_before[s] + frames_needed);
    end
    drain(100000.0);
    for (int s = 0; s < streams; s++) begin
      check(seen_stuck[s] > stuck_before[s], $sformatf("%s: stream %0d not stuck on its repeated frames", what, s));
    end
  endtask

  task automatic test_resets();
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    endless_static(70, 1);

    // rx reset alone, ingress words during it and in the first cycle after it
    $display("CHECK rx_rst_n alone mid-frame; ingress word in the first cycle after release");
    wait_position(0, 40, 0);
    assert_resets(1'b1, 1'b0, 1'b0);
    probe_stream = 1;
    check_in_reset(1'b1, 1'b0, 1'b1);
    #150;
    @(posedge rx_clk);
    #0.1;
    release_resets(1'b1, 1'b0, 1'b0);
    cut_frames();
    probe_stream = 0;
    check_recovery("after rx_rst_n", 2, 1);
    check_registers();
    clear_errors();

    // core reset alone, APB write and evt_ready in the first cycle after it
    $display("CHECK core_rst_n alone mid-frame; APB write to a core register in the first cycle after release");
    wait_position(0, 40, 0);
    assert_resets(1'b0, 1'b1, 1'b0);
    check_in_reset(1'b0, 1'b1, 1'b1);
    #100;
    @(posedge pclk);
    #0.1;
    release_resets(1'b0, 1'b1, 1'b0);
    cut_frames();
    first_cycle_write(REG_STATIC, 32'h0008_0003, 1'b0);
    check_recovery("after core_rst_n", 2, 1);
    check_registers();
    clear_errors();

    // rx reset alone, APB write to an rx register in the first cycle after it
    $display("CHECK rx_rst_n alone; APB write to GRID in the first cycle after release");
    wait_position(0, 40, 0);
    assert_resets(1'b1, 1'b0, 1'b0);
    #80;
    @(posedge pclk);
    #0.1;
    release_resets(1'b1, 1'b0, 1'b0);
    cut_frames();
    first_cycle_write(REG_GRID, 32'h0000_0209, 1'b0);
    g_repeat[0] = texture(80);
    check_recovery("after rx_rst_n with a grid write", 2, 1);
    check_registers();
    clear_errors();

    // APB reset alone mid-frame
    $display("CHECK presetn alone mid-frame; first APB write after release is ignored");
    wait_position(0, 40, 0);
    assert_resets(1'b0, 1'b0, 1'b1);
    #80;
    @(posedge pclk);
    #0.1;
    release_resets(1'b0, 1'b0, 1'b1);
    first_cycle_write(REG_STATIC, 32'h0008_0004, 1'b1);
    check_config();
    reg_write(REG_GRID, 32'h0000_0208);
    g_repeat[0] = texture(90);
    check_recovery("after presetn", 3, 1);
    check_registers();
    clear_errors();

    // A lone INCOMPLETE pulse must reach ERROR at any phase of the status
    // handshake, so rx resets hit early lines at random times.
    $display("CHECK rx_rst_n alone at 24 random times: ERROR.INCOMPLETE after each");
    for (int i = 0; i < 24; i++) begin
      wait_position(0, 2 + random_below(2), 1 + random_below(255));
      #(0.001 * random_below(10000));
      assert_resets(1'b1, 1'b0, 1'b0);
      #(80.0 + 0.001 * random_below(20000));
      release_resets(1'b1, 1'b0, 1'b0);
      cut_frames();
      check(err_bits[8], "model: rx reset mid-frame without INCOMPLETE");
      repeat (40) @(posedge pclk);
      reg_expect(REG_ERROR, {19'd0, err_bits}, {19'd0, ~err_mask}, "ERROR after an rx reset mid-frame");
      clear_errors();
    end

    // A frame error just before rx_rst_n and presetn fall together, with
    // presetn released first. The error must not reach ERROR after the APB
    // reset, whichever handshake held it.
    $display("CHECK rx_rst_n and presetn together after a frame error, presetn released first");
    g_endless[0] = 1'b0;
    wait_idle();
    for (int i = 0; i < 4; i++) begin
      frame_t bad;
      bad            = texture(90);
      bad.fault      = FAULT_SHORT;
      bad.fault_line = 2;
      bad.fault_word = 100;
      push(0, bad);
      wait_position(0, 3, 0);
      #(10.0 + 15.0 * i);
      assert_resets(1'b1, 1'b0, 1'b1);
      #100;
      // whether the core reports the cut frame once the APB is back is not defined
      err_mask[11:8] = 4'hF;
      release_resets(1'b0, 1'b0, 1'b1);
      #200;
      release_resets(1'b1, 1'b0, 1'b0);
      cut_frames();
      repeat (40) @(posedge pclk);
      reg_expect(REG_ERROR, {19'd0, err_bits}, {19'd0, ~err_mask}, "ERROR after rx and APB resets");
      reg_write(REG_GRID, 32'h0000_0208);
      clear_errors();
    end

    // An rx reset after stream 2's first tile row has reached its history
    // engine raises INCOMPLETE once. Tile 0 of the next frame must not raise
    // it again.
    $display("CHECK rx_rst_n alone after a tile row: INCOMPLETE once, not again at the next frame");
    push(2, texture(96));
    wait_position(2, 68, 0);
    assert_resets(1'b1, 1'b0, 1'b0);
    #100;
    release_resets(1'b1, 1'b0, 1'b0);
    cut_frames();
    check(err_bits[10], "model: rx reset after a tile row without INCOMPLETE");
    repeat (40) @(posedge pclk);
    reg_expect(REG_ERROR, {19'd0, err_bits}, {19'd0, ~err_mask}, "ERROR after an rx reset after a tile row");
    clear_errors();
    push(2, texture(96));
    wait_position(2, 68, 0);
    repeat (40) @(posedge pclk);
    reg_expect(REG_ERROR, {19'd0, err_bits}, '1, "ERROR after the first tile row of the next frame");
    wait_idle();

    // An rx reset 9 ns after the last word of stream 2's third frame since the
    // last rx reset (tag 3). The engine has all of its records by then, so the
    // stuck event is sent, while the reset discards the last column line, so
    // the class event and INCOMPLETE are left open. The first frame after the
    // reset (tag 1) is shifted by two bins and must not lend its shift to
    // that class event. Resets from about 4 to 16 ns after the word hit this
    // window, and from about 26 ns on the frame is correlated in full.
    $display("CHECK rx_rst_n after a frame's last word: no other frame's shift in its class event");
    push(2, texture(96));
    push(2, texture(96));
    wait_frames(2, g_frames_done[2] + 2);
    outcomes[2][outcomes[2].size() - 1].droppable = 1'b1;
    err_mask[10] = 1'b1;
    #9.0;
    assert_resets(1'b1, 1'b0, 1'b0);
    #100;
    release_resets(1'b1, 1'b0, 1'b0);
    push(2, texture(96, 32));
    wait_idle();
    drain(100000.0);
    check(seen_stuck[2] > 0, "stream 2: no stuck event for the frame before the rx reset");
    check_registers();
  endtask

  // Minimum-length resets at many offsets from a transfer between clocks:
  // a burst of tile records (line 63 or 127), a column line (a line end) or
  // none.
  // Twelve quick resets take each kind (rx, core, APB, all) once at each
  // target. Every sixth one is followed by complete frames that must end
  // stuck.
  task automatic test_reset_phase();
    int  groups;
    int  kind;
    int  target;
    int  line;
    int  word;
    int  number;
    real offset;
    real length;
    bit  rx;
    bit  core;
    bit  apb;
    bit  kept;

    groups = plusarg_int("groups", 2);
    kept   = 1'b0;
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;

    // random start state
    g_gap_percent = 25;
    ready_percent = 70;
    for (int s = 0; s < 2; s++) begin
      push(s, texture(100 + random_below(1000), 16 * random_below(3), 16 * random_below(2), random_below(2) * 7));
    end
    endless_static(110, 2);

    number = 0;
    for (int group = 0; group < groups; group++) begin
      for (int i = 0; i < 6; i++) begin
        kind   = (number + seed) % 4;
        target = (number / 4) % 3;
        rx     = (kind == 0 || kind == 2);
        core   = (kind == 1 || kind == 2);
        apb    = (kind == 2 || kind == 3);
        case (target)
          0: begin
            line = 63;
            word = 32 * random_below(8) + 31;
          end
          1: begin
            line = 2 + random_below(4);
            word = 255;
          end
          default: begin
            line = 2 + random_below(4);
            word = random_below(256);
          end
        endcase
        // Without a cut the frame in progress goes on, so the target moves
        // past the current line instead of waiting for the next frame.
        if (kept && target == 0 && g_line[1] >= 63) begin
          line = 127;
          word = 32 * random_below(7) + 31;
        end else if (kept && target != 0 && g_line[1] >= line && g_line[1] < 120) begin
          line = g_line[1] + 1 + random_below(3);
        end
        // Offsets fall in one of four strata of 7.5 core cycles each, so
        // that every kind meets a different part of the transfer per target.
        offset = core_period * (7.5 * ((number / 4 + number + seed) % 4) + 0.001 * random_below(7500));
        length = 80.0 + 0.001 * random_below(3000);
        $display("CHECK reset rx %0d core %0d apb %0d, %0.3f ns after stream 1 word %0d of line %0d, length %0.3f ns",
                 rx, core, apb, offset, word, line, length);
        wait_position(1, (word == 255) ? line + 1 : line, (word + 1) % 256);
        g_gap_percent = 0;
        #(offset);
        assert_resets(rx, core, apb);
        fork
          #(length);
          if (!apb) check_in_reset(rx, core, 1'b0);
        join
        release_resets(rx, core, apb);
        kept = !(rx || core);
        if (rx || core) begin
          cut_frames();
        end
        if (apb) begin
          repeat (8) @(posedge pclk);
          reg_write(REG_GRID, 32'h0000_0208);
        end
        number++;
      end
      // After an APB reset alone the frame in progress and the next one may
      // both only write history, so one more frame is needed.
      check_recovery($sformatf("reset group %0d", group), (rx || core) ? 2 : 3, 2);
      kept = 1'b1;
      check_registers();
      clear_errors();
    end
    ready_percent = 100;
  endtask

  // ================================================================ reset at a frame's end
  // An rx reset just after the last word of a decided stuck frame lets its
  // tile records through and discards its last column line (CUT_LINE), or
  // also discards its last tile record when it comes sooner (CUT_RECORD).
  // CUT_CORE is a core reset at the CUT_LINE point. The first frame after the
  // reset is shifted by two bins and the second repeats it, so a frame that
  // takes the cut frame's history or projections, or lends it a shift, shows
  // in rep, class or x.
  localparam int CUT_LINE   = 0;
  localparam int CUT_RECORD = 1;
  localparam int CUT_CORE   = 2;
  localparam int CUT_STREAM = 0;

  bit          cut_lead_ready;
  int          cut_seed;

  // Ends at word 1 of line 0, so it only steps the stream's frame tag.
  function automatic frame_t short_frame(int pattern);
    frame_t f;
    f            = texture(pattern);
    f.fault      = FAULT_SHORT;
    f.fault_line = 0;
    f.fault_word = 1;
    return f;
  endfunction

  task automatic send_frames(int s, frame_t f, int count, int shorts = 0);
    int done;
    done = g_frames_done[s];
    for (int i = 0; i < shorts; i++) begin
      push(s, short_frame(f.seed));
    end
    for (int i = 0; i < count; i++) begin
      push(s, f);
    end
    wait_frames(s, done + shorts + count);
  endtask

  task automatic reset_cut_case(int kind, int tag, real delay, inout frame_t last);
    int     s;
    int     errors_before;
    int     shorts;
    int     done;
    int     k;
    int     number;
    int     stuck_before;
    int     saved_stuck;
    int     saved_rep;
    int     saved_mov;
    bit     sent;
    bit     rx;
    int     class_check;
    string  name;
    string  reset_name;
    string  class_text;
    frame_t shifted;

    s             = CUT_STREAM;
    rx            = (kind != CUT_CORE);
    errors_before = errors;
    reset_name    = rx ? "rx_rst_n" : "core_rst_n";
    name          = $sformatf("%s, %s, tag %0d", reset_name,
                              (kind == CUT_RECORD) ? string'("last tile record") : string'("last column line"), tag);

    // Lead frame of tag - 1, which only has to write history, after short
    // frames that step the tag.
    if (!cut_lead_ready || c_started[s] % 4 != (tag + 3) % 4) begin
      shorts = (tag + 6 - c_started[s] % 4) % 4;
      cut_seed++;
      last = texture(cut_seed);
      send_frames(s, last, 1, shorts);
    end

    // cut frame, a repeat of the lead
    saved_stuck  = st_stuck[s];
    saved_rep    = st_rep[s];
    saved_mov    = st_mov[s];
    stuck_before = seen_stuck[s];
    done         = g_frames_done[s];
    push(s, last);
    while (g_frames_done[s] <= done) @(frame_event);
    // The last word is driven now and taken half an rx period later. The
    // model takes it one period later, so the reset must come after that.
    check(delay > rx_period / 2.0, $sformatf("reset %0.3f ns after the last word comes before the model takes it", delay));
    #(rx_period / 2.0 + delay);
    k      = outcomes[s].size() - 1;
    number = c_complete[s];
    check(k >= 0 && outcomes[s][k].number == number && outcomes[s][k].decided && outcomes[s][k].stuck,
          $sformatf("model: cut frame %0d of stream %0d is not a decided stuck frame", number, s));
    check(c_started[s] % 4 == tag, $sformatf("model: cut frame has tag %0d, expected %0d", c_started[s] % 4, tag));
    $display("CHECK reset_cut case %s: %s %0.3f ns after the rx edge that takes the last word of stream %0d frame %0d",
             name, reset_name, delay, s, number);

    // A reset of either domain discards the cut frame's last line, so its
    // class event may be lost, while a class event that arrives must still
    // carry the frame's own correlation. A core reset also clears the event
    // queue, so the model then takes the stuck event as optional too.
    outcomes[s][k].droppable = 1'b1;
    err_mask[8 + s]          = 1'b1;
    assert_resets(rx, !rx, 1'b0);
    #100;
    release_resets(rx, !rx, 1'b0);
    #500;

    // A decided frame sends its stuck event before the reset discards
    // anything after it, so none arriving means that the frame was not
    // decided and is not counted.
    sent = seen_stuck[s] > stuck_before;
    if (rx && !sent) begin
      c_complete[s]--;
      c_decided[s]--;
      st_stuck[s] = saved_stuck;
      st_rep[s]   = saved_rep;
      st_mov[s]   = saved_mov;
      outcomes[s].delete(k);
    end
    if (kind == CUT_LINE) begin
      check(sent, $sformatf("reset_cut case %s: no stuck event, so the reset came before the last tile record", name));
    end
    if (kind == CUT_RECORD) begin
      check(!sent, $sformatf("reset_cut case %s: stuck event sent, so the last tile record got through before the reset", name));
    end

    // first frame after the reset, shifted by two bins, then its repeat
    shifted    = last;
    shifted.dx = last.dx + 32;
    send_frames(s, shifted, 2);
    last           = shifted;
    cut_lead_ready = 1'b1;
    drain(100000.0);

    class_check = 0;
    if (rx && sent) begin
      class_check = outcomes[s][k].class_check;
    end
    if (kind == CUT_LINE) begin
      check(class_check != 1, $sformatf("reset_cut case %s: class event with the full frame's shift, so the reset came after the last column line", name));
    end
    check_registers();
    clear_errors();
    class_text = (class_check == 0) ? "lost" : (class_check == 1) ? "as expected" : "different from the model";
    $display("CHECK reset_cut case %s: stuck event %s, class event %s, %0d errors",
             name, sent ? string'("sent") : string'("not sent"), class_text, errors - errors_before);
  endtask

  // Tags restart at each rx reset, so the first frame after one carries
  // tag 1. The tag 1 case with rx_rst_n comes last, as it meets that frame.
  // The delays were found by simulation. From 1.0 to 4.5 ns after the edge
  // the last tile record is lost, from 5 to about 26 ns the last column line
  // alone, and later the frame is correlated in full. Each case checks that
  // its reset landed where it was meant to.
  task automatic test_reset_cut();
    frame_t last;
    real    line_delay;
    real    record_delay;

    line_delay     = 0.001 * plusarg_int("line_cut_ps", 11500);
    record_delay   = 0.001 * plusarg_int("record_cut_ps", 1000);
    cut_lead_ready = 1'b0;
    cut_seed       = 150;
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    reset_cut_case(CUT_LINE,   2, line_delay,   last);
    reset_cut_case(CUT_LINE,   3, line_delay,   last);
    reset_cut_case(CUT_LINE,   0, line_delay,   last);
    reset_cut_case(CUT_RECORD, 1, record_delay, last);
    reset_cut_case(CUT_CORE,   1, line_delay,   last);
    reset_cut_case(CUT_LINE,   1, line_delay,   last);
  endtask

  // ================================================================ frame errors and INCOMPLETE
  // Ingress stops after the word that shows each error, so the flags cannot
  // wait for later traffic. ERROR is then polled for 2 us, ten times the age
  // of a status copy, which is long enough for every path into INCOMPLETE.
  localparam int  ERROR_STREAM   = 1;
  localparam real ERROR_QUIET_NS = 2000.0;

  function automatic frame_t faulty(int pattern, int fault, int line, int word = 0);
    frame_t f;
    f            = texture(pattern);
    f.fault      = fault;
    f.fault_line = line;
    f.fault_word = word;
    return f;
  endfunction

  // Holds ingress while ERROR is read, which must still be 0 before the
  // error. A bit here was raised again by the traffic after an earlier error,
  // which was already reported and cleared. It is cleared once more, so that
  // this error's own flags are judged.
  task automatic check_error_clear(int s, string what);
    logic [31:0] data;
    g_gap_percent = 100;
    reg_read(REG_ERROR, data);
    check(data == 32'd0, $sformatf("%s on stream %0d: ERROR reads %h before the error, with no error since it was cleared",
                                   what, s, data));
    if (data != 32'd0) begin
      clear_errors();
    end
    g_gap_percent = 0;
  endtask

  // Runs stream s up to its error word at error_line and error_word, then
  // stops ingress once the stream has reached stop_line and stop_word, and
  // also ends its frame when cut is set.
  task automatic run_past_error(int s, int error_line, int error_word, int stop_line, int stop_word, bit cut,
                                string what);
    wait_position(s, error_line, error_word);
    check_error_clear(s, what);
    wait_position(s, stop_line, stop_word);
    g_gap_percent = 100;
    if (cut) begin
      cut_frames();
    end
    repeat (2) @(negedge rx_clk);
  endtask

  // FRAME_ERR of stream s must show, and INCOMPLETE of s within 20 pclk
  // cycles of it (or never, when incomplete is 0). No other bit may rise.
  // Ingress resumes afterwards.
  task automatic check_error_flags(int s, bit incomplete, string what);
    logic [31:0] data;
    logic [31:0] own;
    realtime     start;
    realtime     frame_time;
    realtime     incomplete_time;
    real         delay;

    own             = (32'h1 << s) | (32'h100 << s);
    start           = $realtime;
    frame_time      = -1;
    incomplete_time = -1;
    while ((frame_time < 0) ? ($realtime - start < 1000.0) : ($realtime - frame_time < ERROR_QUIET_NS)) begin
      reg_read(REG_ERROR, data);
      check((data & ~own) == 32'd0, $sformatf("%s on stream %0d: ERROR reads %h", what, s, data));
      if (data[s] && frame_time < 0) begin
        frame_time = $realtime;
      end
      if (data[8 + s] && incomplete_time < 0) begin
        incomplete_time = $realtime;
      end
    end
    delay = incomplete_time - frame_time;

    $display("CHECK %s on stream %0d: FRAME_ERR read %0.0f ns after the error, INCOMPLETE %s",
             what, s, frame_time - start,
             (incomplete_time < 0) ? "not set" : $sformatf("read %0.0f ns after FRAME_ERR", delay));
    check(frame_time >= 0, $sformatf("%s on stream %0d: FRAME_ERR not set within 1000 ns", what, s));
    if (incomplete) begin
      check(incomplete_time >= 0,
            $sformatf("%s on stream %0d: INCOMPLETE not set within %0.0f ns of FRAME_ERR", what, s, ERROR_QUIET_NS));
      check(incomplete_time < 0 || delay <= 20.0 * pclk_period,
            $sformatf("%s on stream %0d: INCOMPLETE read %0.0f ns after FRAME_ERR", what, s, delay));
    end else begin
      check(incomplete_time < 0, $sformatf("%s on stream %0d: INCOMPLETE set", what, s));
    end

    err_bits[8 + s] = incomplete;
    err_mask[8 + s] = 1'b0;
    check_registers();
    clear_errors();
    g_gap_percent = 0;
  endtask

  // Errors in line 0 and in later lines, of each kind, at 8 x 2. The early
  // rx_sof cases start a frame that stops after its first word.
  task automatic test_error_incomplete();
    int s;

    s = ERROR_STREAM;
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;

    // complete frame and one word after it
    push(s, faulty(120, FAULT_EXTRA, 0));
    wait_position(s, 128, 0);
    check_error_clear(s, "word after a complete frame");
    wait_idle();
    check_error_flags(s, 1'b0, "word after a complete frame");

    // error in line 0
    push(s, faulty(121, FAULT_SHORT, 0, 100));
    run_past_error(s, 0, 100, 1, 0, 1'b1, "short line in line 0");
    check_error_flags(s, 1'b1, "short line in line 0");

    push(s, faulty(122, FAULT_LONG, 0));
    run_past_error(s, 0, 255, 1, 0, 1'b1, "long line in line 0");
    check_error_flags(s, 1'b1, "long line in line 0");

    push(s, faulty(123, FAULT_EARLY, 0, 150));
    push(s, faulty(124, FAULT_SHORT, 1, 37));
    run_past_error(s, 0, 150, 0, 1, 1'b0, "early rx_sof in line 0");
    check_error_flags(s, 1'b1, "early rx_sof in line 0");

    // error after the first line
    run_past_error(s, 1, 37, 2, 0, 1'b1, "short line in line 1");
    check_error_flags(s, 1'b1, "short line in line 1");

    push(s, faulty(125, FAULT_LONG, 64));
    run_past_error(s, 64, 255, 65, 0, 1'b1, "long line in line 64");
    check_error_flags(s, 1'b1, "long line in line 64");

    push(s, faulty(126, FAULT_EARLY, 126, 200));
    push(s, texture(127));
    run_past_error(s, 126, 200, 0, 1, 1'b1, "early rx_sof in line 126");
    check_error_flags(s, 1'b1, "early rx_sof in line 126");

    records_lost();
  endtask

  // Records lost at a full FIFO. core_clk is held low while streams 0, 2 and
  // 3 send line 63, so their 24 tile records of tile row 0 meet a FIFO of 16.
  // The hold lasts about one line, within the four column-buffer slots. Each
  // engine then finds a record of tile row 1 where it expects one of row 0,
  // and must end that frame as incomplete, without FRAME_ERR. No frame
  // follows, so INCOMPLETE cannot come from a later tile 0 instead.
  // At the specified clocks the FIFO never fills (specification 7.1), so
  // this stop of core_clk lies outside the interface's clock. It is the only
  // stimulus that reaches the missed-record cause of INCOMPLETE that
  // interface 4.1 defines.
  task automatic records_lost();
    logic [31:0] data;
    int          streams [3] = '{0, 2, 3};

    foreach (streams[k]) begin
      push(streams[k], texture(128 + k));
    end
    wait_position(0, 63, 0);
    core_hold = 1'b1;
    wait_position(0, 64, 32);
    core_hold = 1'b0;
    foreach (streams[k]) begin
      m_lost[streams[k]] = 1'b1;
    end
    wait_idle();
    repeat (40) @(posedge pclk);
    reg_read(REG_ERROR, data);
    $display("CHECK records lost at a full FIFO on streams 0, 2 and 3: ERROR reads %h", data);
    foreach (streams[k]) begin
      check(data[8 + streams[k]], $sformatf("records lost on stream %0d: INCOMPLETE not set", streams[k]));
    end
    check(data[7:0] == 8'd0, $sformatf("records lost: FRAME_ERR or OVERRUN set, ERROR reads %h", data));
    drain(100000.0);
    foreach (streams[k]) begin
      err_bits[8 + streams[k]] = 1'b1;
    end
    check_registers();
    clear_errors();
  endtask

  // ================================================================ reads after an APB reset
  // A read of an rx or core status register in the first cycles after
  // presetn rises either fails with pslverr and reads 0, or returns a value
  // that the register held at most 20 pclk cycles earlier. From cycle 20 on
  // pslverr is an error.
  localparam int READ_LAST_EARLY = 12;
  localparam int READ_SETTLED    = 20;

  realtime     rx_history_time  [$];
  logic [31:0] rx_history_value [$];

  // STREAMn_RX of stream s as the model saw it change
  task automatic record_rx_history(int s);
    logic [31:0] value;
    forever begin
      @(negedge rx_clk);
      #0.01;
      value = {c_errors[s][15:0], c_started[s][15:0]};
      if (rx_history_value.size() == 0 || value != rx_history_value[rx_history_value.size() - 1]) begin
        rx_history_time.push_back($realtime);
        rx_history_value.push_back(value);
      end
    end
  endtask

  function automatic bit rx_value_recent(logic [31:0] value, real age);
    for (int i = rx_history_value.size() - 1; i >= 0; i--) begin
      if (rx_history_value[i] == value) begin
        return 1'b1;
      end
      if (rx_history_time[i] <= $realtime - age) begin
        return 1'b0;
      end
    end
    return 1'b0;
  endfunction

  // presetn low for about periods pclk cycles, released 0.1 ns before a
  // rising edge. Cycle k is the k-th edge after it, whose setup phase the
  // read ends (k = 0 is the first edge that sees presetn high).
  task automatic read_after_presetn(int periods, int k, logic [11:0] address, output logic [31:0] data,
                                    output bit error);
    @(posedge pclk);
    #(0.5 + 0.001 * random_below(9000));
    assert_resets(1'b0, 1'b0, 1'b1);
    repeat (periods - 1) @(posedge pclk);
    #(pclk_period - 0.1);
    release_resets(1'b0, 1'b0, 1'b1);
    repeat (k) @(posedge pclk);
    if (k > 0) begin
      #0.1;
    end
    apb_access(1'b0, address, 32'd0, data, error, 1'b1);
  endtask

  function automatic string outcome_letter(bit error, bit good);
    return error ? "e" : good ? "v" : "x";
  endfunction

  task automatic test_apb_reset_read();
    logic [11:0] frames_address;
    logic [11:0] rx_address;
    logic [11:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    bit          error;
    bit          good;
    string       name;
    string       pattern [2];

    frames_address = REG_STREAM + 12'h28;
    rx_address     = REG_STREAM + 12'h2C;
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;

    // stream 2: two frames, then no traffic
    push(2, texture(130));
    push(2, texture(130));
    wait_idle();
    drain(100000.0);
    check(c_complete[2] == 2 && c_decided[2] == 1 && c_started[2] == 2 && c_errors[2] == 0,
          "model: stream 2 has not two complete frames, one of them decided");
    check_registers();

    pattern = '{"", ""};
    for (int k = 0; k <= READ_SETTLED; k++) begin
      if (k > READ_LAST_EARLY && k < READ_SETTLED) continue;
      for (int r = 0; r < 2; r++) begin
        address  = (r == 0) ? frames_address : rx_address;
        expected = (r == 0) ? {c_complete[2][15:0], c_decided[2][15:0]} : {c_errors[2][15:0], c_started[2][15:0]};
        name     = (r == 0) ? "STREAM2_FRAMES" : "STREAM2_RX";
        read_after_presetn(9, k, address, data, error);
        good = error ? (data == 32'd0) : (data == expected);
        pattern[r] = {pattern[r], outcome_letter(error, good)};
        check(good, $sformatf("%s read on cycle %0d after presetn: %h with pslverr %0d, expected %h or pslverr",
                              name, k, data, error, expected));
        check(k < READ_SETTLED || !error, $sformatf("%s read on cycle %0d after presetn: pslverr", name, k));
        repeat (40) @(posedge pclk);
      end
    end
    $display("CHECK presetn low 80 to 90 ns, reads on cycles 0 to %0d and %0d (e pslverr, v value, x wrong): FRAMES %s, RX %s",
             READ_LAST_EARLY, READ_SETTLED, pattern[0], pattern[1]);

    // stream 3: an rx_sof every 20 words, each after the first an early frame
    g_repeat[3]  = faulty(131, FAULT_EARLY, 0, 20);
    g_endless[3] = 1'b1;
    fork
      record_rx_history(3);
    join_none
    while (c_started[3] < 10) @(negedge rx_clk);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_STREAM + 12'h3C, data);
      check(rx_value_recent(data, READ_SETTLED * pclk_period),
            $sformatf("STREAM3_RX reads %h in steady traffic, the counter stood at %h", data,
                      rx_history_value[rx_history_value.size() - 1]));
    end

    pattern[0] = "";
    for (int k = 0; k <= READ_SETTLED; k++) begin
      if (k > READ_LAST_EARLY && k < READ_SETTLED) continue;
      read_after_presetn(200 + random_below(300), k, REG_STREAM + 12'h3C, data, error);
      good = error ? (data == 32'd0) : rx_value_recent(data, READ_SETTLED * pclk_period);
      pattern[0] = {pattern[0], outcome_letter(error, good)};
      check(good, $sformatf("STREAM3_RX read on cycle %0d after presetn: %h with pslverr %0d, the counter stood at %h",
                            k, data, error, rx_history_value[rx_history_value.size() - 1]));
      check(k < READ_SETTLED || !error, $sformatf("STREAM3_RX read on cycle %0d after presetn: pslverr", k));
      repeat (20) @(posedge pclk);
    end
    $display("CHECK presetn low 2 to 5 us in traffic, STREAM3_RX on cycles 0 to %0d and %0d: %s",
             READ_LAST_EARLY, READ_SETTLED, pattern[0]);

    g_endless[3] = 1'b0;
    cut_frames();
    repeat (2) @(negedge rx_clk);
    check_registers();
  endtask

  // ================================================================ rx reset after a frame error
  // Stream 0 sends a clean frame and then one that an error ends, in tile row
  // 0 or after it. Once its flags are read and cleared, an rx reset with every
  // stream idle cuts no frame, so ERROR must stay 0. The controls cut a frame
  // in progress, which must raise INCOMPLETE once.
  // The early rx_sof cases break the frame they open on its line 0, because
  // a frame that stopped after its rx_sof would still be in progress, and
  // whether a reset that cuts a frame before any of its lines has crossed
  // raises INCOMPLETE is not defined.
  localparam int RX_RESET_STREAM = 0;

  // rx_rst_n low for 80 to 120 ns
  task automatic pulse_rx_reset(output real length);
    length = 80.0 + 0.001 * random_below(40000);
    assert_resets(1'b1, 1'b0, 1'b0);
    #(length);
    release_resets(1'b1, 1'b0, 1'b0);
    cut_frames();
    repeat (2) @(negedge rx_clk);
  endtask

  // ERROR polled for ERROR_QUIET_NS. odd is the first read with a bit outside
  // allowed (0 if none), last the final read, and incomplete_ns the time of
  // the first read with INCOMPLETE of stream s (-1 if none).
  task automatic watch_error(int s, logic [31:0] allowed, output logic [31:0] odd, output logic [31:0] last,
                             output real incomplete_ns);
    logic [31:0] data;
    realtime     start;

    start         = $realtime;
    odd           = '0;
    incomplete_ns = -1.0;
    while ($realtime - start < ERROR_QUIET_NS) begin
      reg_read(REG_ERROR, data);
      if ((data & ~allowed) != 32'd0 && odd == 32'd0) begin
        odd = data;
      end
      if (data[8 + s] && incomplete_ns < 0.0) begin
        incomplete_ns = $realtime - start;
      end
    end
    last = data;
  endtask

  function automatic string fault_text(int fault);
    case (fault)
      FAULT_SHORT: return "short line";
      FAULT_LONG:  return "long line";
      default:     return "early rx_sof";
    endcase
  endfunction

  task automatic error_rx_reset_case(int fault, int line, int word, int pattern);
    int          s;
    int          done;
    string       what;
    real         length;
    logic [31:0] odd;
    logic [31:0] last;
    real         incomplete_ns;

    s    = RX_RESET_STREAM;
    what = $sformatf("%s in line %0d", fault_text(fault), line);
    done = g_frames_done[s];

    // clean frame, then the broken one
    push(s, texture(pattern));
    push(s, faulty(pattern + 1, fault, line, word));
    if (fault == FAULT_EARLY) begin
      push(s, faulty(pattern + 2, FAULT_SHORT, 0, 1));
    end
    wait_frames(s, done + 1);
    case (fault)
      FAULT_SHORT: run_past_error(s, line, word, line + 1, 0, 1'b1, what);
      FAULT_LONG:  run_past_error(s, line, 255, line + 1, 0, 1'b1, what);
      default:     run_past_error(s, line, word, 1, 0, 1'b1, what);
    endcase
    check_error_flags(s, 1'b1, what);

    // rx reset with every stream idle
    check(!generator_busy(), $sformatf("rx reset after %s: ingress not idle", what));
    pulse_rx_reset(length);
    watch_error(s, 32'd0, odd, last, incomplete_ns);
    $display("CHECK rx reset after %s on stream %0d, rx_rst_n low %0.1f ns with ingress idle: ERROR reads %h over %0.0f ns",
             what, s, length, (odd != 32'd0) ? odd : last, ERROR_QUIET_NS);
    check(!odd[8 + s], $sformatf("rx reset after %s on stream %0d: ERROR reads %h, INCOMPLETE raised a second time",
                                 what, s, odd));
    check((odd & ~(32'h100 << s)) == 32'd0, $sformatf("rx reset after %s on stream %0d: ERROR reads %h, expected 0",
                                                     what, s, odd));
    if (odd != 32'd0) begin
      clear_errors();
    end
    check_registers();
  endtask

  // An rx reset in traffic that cuts the frame of stream s at line.
  task automatic rx_reset_cut_control(int s, int line, string what);
    real         length;
    logic [31:0] own;
    logic [31:0] odd;
    logic [31:0] last;
    real         incomplete_ns;

    own = 32'h100 << s;
    wait_position(s, line, 0);
    pulse_rx_reset(length);
    check(err_bits[8 + s], $sformatf("model: rx reset in %s without INCOMPLETE", what));
    watch_error(s, own, odd, last, incomplete_ns);
    $display("CHECK rx reset in %s on stream %0d, rx_rst_n low %0.1f ns: INCOMPLETE %s, ERROR reads %h",
             what, s, length,
             (incomplete_ns < 0.0) ? "not set" : $sformatf("read %0.0f ns after release", incomplete_ns), last);
    check(incomplete_ns >= 0.0, $sformatf("rx reset in %s on stream %0d: INCOMPLETE not set within %0.0f ns",
                                          what, s, ERROR_QUIET_NS));
    check(odd == 32'd0, $sformatf("rx reset in %s on stream %0d: ERROR reads %h, expected INCOMPLETE alone",
                                  what, s, odd));
    check_registers();
    clear_errors();

    // nothing more once cleared
    watch_error(s, 32'd0, odd, last, incomplete_ns);
    check(odd == 32'd0, $sformatf("rx reset in %s on stream %0d: ERROR reads %h after clearing, INCOMPLETE raised a second time",
                                  what, s, odd));
  endtask

  task automatic test_error_rx_reset();
    int s;

    s = RX_RESET_STREAM;
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;

    // errors in tile row 0
    error_rx_reset_case(FAULT_SHORT, 1,   100, 140);
    error_rx_reset_case(FAULT_LONG,  63,  0,   143);
    error_rx_reset_case(FAULT_EARLY, 40,  150, 146);

    // errors after tile row 0
    error_rx_reset_case(FAULT_SHORT, 100, 37,  149);
    error_rx_reset_case(FAULT_LONG,  64,  0,   152);
    error_rx_reset_case(FAULT_EARLY, 126, 200, 155);

    // clean frame cut after a tile row
    push(s, texture(160));
    rx_reset_cut_control(s, 90, "a clean frame at line 90");

    // frame opened by an early rx_sof, cut in tile row 0
    push(s, faulty(161, FAULT_EARLY, 100, 60));
    push(s, texture(162));
    run_past_error(s, 100, 60, 0, 1, 1'b0, "early rx_sof in line 100");
    check_error_flags(s, 1'b1, "early rx_sof in line 100");
    rx_reset_cut_control(s, 30, "the frame that an early rx_sof opened, at line 30");

    // next frame after a short line, cut after a tile row
    push(s, faulty(163, FAULT_SHORT, 20, 90));
    push(s, texture(164));
    run_past_error(s, 20, 90, 21, 0, 1'b1, "short line in line 20");
    check_error_flags(s, 1'b1, "short line in line 20");
    rx_reset_cut_control(s, 70, "the frame after a short line, at line 70");
  endtask

  // ================================================================ ERROR raises around an rx reset
  // ERROR is polled every 3 pclk cycles and each read is written back, so
  // that every raise of a bit is counted once. Ingress stops after the word
  // that the reset follows, so no later word can raise a flag instead.
  localparam real RAISE_WINDOW_NS = 3000.0;
  localparam int  ERROR_BITS      = 13;

  task automatic count_error_raises(real window_ns, output int raises [ERROR_BITS]);
    logic [31:0] data;
    logic [31:0] unused;
    bit          error;
    realtime     start;

    foreach (raises[b]) raises[b] = 0;
    start = $realtime;
    while ($realtime - start < window_ns) begin
      reg_read(REG_ERROR, data);
      for (int b = 0; b < ERROR_BITS; b++) begin
        raises[b] += data[b];
      end
      if (data[ERROR_BITS-1:0] != '0) begin
        apb_access(1'b1, REG_ERROR, data, unused, error);
        check(!error, $sformatf("write %h to ERROR: unexpected pslverr", data));
      end else begin
        @(posedge pclk);
      end
    end
    err_bits = '0;
    err_mask = '0;
  endtask

  function automatic string raises_text(int raises [ERROR_BITS]);
    return $sformatf("FRAME_ERR %0d %0d %0d %0d, OVERRUN %0d %0d %0d %0d, INCOMPLETE %0d %0d %0d %0d, EVT_OVERFLOW %0d",
                     raises[0], raises[1], raises[2], raises[3], raises[4], raises[5], raises[6], raises[7],
                     raises[8], raises[9], raises[10], raises[11], raises[12]);
  endfunction

  // expected holds one bit per ERROR bit that must be raised exactly once
  task automatic check_raises(string what, logic [12:0] expected, int raises [ERROR_BITS]);
    int wanted [ERROR_BITS];
    bit good;
    good = 1'b1;
    for (int b = 0; b < ERROR_BITS; b++) begin
      wanted[b] = int'(expected[b]);
      good &= (raises[b] == wanted[b]);
    end
    $display("CHECK %s: %s", what, raises_text(raises));
    check(good, $sformatf("%s: raises %s, expected %s", what, raises_text(raises), raises_text(wanted)));
  endtask

  function automatic string delay_text(real delay);
    return $sformatf("d %0.2f rx_clk cycles (%0.3f ns)", delay / rx_period, delay);
  endfunction

  // ERROR must read 0 before a case starts.
  task automatic expect_error_clear(string what);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    check(data == 32'd0, $sformatf("%s: ERROR reads %h before the case", what, data));
    if (data != 32'd0) begin
      clear_errors();
    end
  endtask

  // Ingress stops after the word now driven. rx_rst_n falls delay after the
  // rising edge that takes it, and ERROR is counted after the release.
  task automatic reset_after_word(real delay, output int raises [ERROR_BITS]);
    real length;
    g_gap_percent = 100;
    @(posedge rx_clk);
    #(delay);
    pulse_rx_reset(length);
    count_error_raises(RAISE_WINDOW_NS, raises);
    g_gap_percent = 0;
  endtask

  // ================================================================ frame error just before an rx reset
  // The error word raises FRAME_ERR and INCOMPLETE in the cycle after it,
  // and the status handshake may not have taken them when the reset stops
  // the rx domain. Both must still arrive, and INCOMPLETE only once.
  localparam int WINDOW_DELAYS = 7;

  task automatic error_window_case(int s, int fault, int line, int word, real delay, int pattern);
    string what;
    int    raises [ERROR_BITS];

    what = $sformatf("case A, %s in line %0d of stream %0d", fault_text(fault), line, s);
    if (fault == FAULT_SHORT) begin
      what = $sformatf("%s at word %0d", what, word);
    end
    expect_error_clear(what);
    push(s, faulty(pattern, fault, line, word));
    wait_position(s, line + 1, 0);
    reset_after_word(delay, raises);
    check_raises({what, ", ", delay_text(delay)}, 13'h101 << s, raises);
  endtask

  task automatic error_reset_window_cases();
    real delays [WINDOW_DELAYS] = '{0.1, 0.5, 0.88, 2.3, 5.5, 9.1, 13.7};
    int  fault;
    int  word;

    foreach (delays[i]) begin
      for (int s = 0; s < 4; s++) begin
        fault = ((s + i) % 2 == 0) ? FAULT_SHORT : FAULT_LONG;
        word  = (fault == FAULT_SHORT) ? random_below(255) : 0;
        error_window_case(s, fault, 2 + (s + i) % 3, word, delays[i] * rx_period, 170 + 4 * i + s);
      end
    end
  endtask

  task automatic test_error_reset_window();
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    error_reset_window_cases();
    check_registers();
  endtask

  // ================================================================ rx reset in an open frame
  // A frame cut by an rx reset raises INCOMPLETE once, whether or not its
  // first column line has reached the core. The reset falls within the
  // cycle after word k of the frame (rx_sof is word 0).
  localparam int OPEN_CASES = 7;

  task automatic open_frame_cut(int s, int k, real delay, int pattern, string what);
    int raises [ERROR_BITS];
    what = $sformatf("%s, stream %0d cut after word %0d", what, s, k);
    expect_error_clear(what);
    push(s, texture(pattern));
    wait_position(s, (k + 1) / 256, (k + 1) % 256);
    reset_after_word(delay, raises);
    check_raises({what, ", ", delay_text(delay)}, 13'h100 << s, raises);
  endtask

  // complete frame, its processing, then the cut frame
  task automatic open_after_complete(int s, int k, real delay, int pattern);
    int done;
    done = g_frames_done[s];
    push(s, texture(pattern));
    wait_frames(s, done + 1);
    #3000;
    reg_expect(REG_ERROR, 32'd0, '1, $sformatf("ERROR after a complete frame of stream %0d", s));
    clear_errors();
    open_frame_cut(s, k, delay, pattern + 1, "case B1, after a complete frame");
  endtask

  // short line on line 2, its flags counted, then the cut frame
  task automatic open_after_error(int s, int k, real delay, int pattern);
    int    raises [ERROR_BITS];
    string what;
    what = $sformatf("case B2, short line in line 2 of stream %0d", s);
    expect_error_clear(what);
    push(s, faulty(pattern, FAULT_SHORT, 2, 30 + random_below(200)));
    wait_position(s, 3, 0);
    g_gap_percent = 100;
    cut_frames();
    count_error_raises(RAISE_WINDOW_NS / 2.0, raises);
    check_raises(what, 13'h101 << s, raises);
    g_gap_percent = 0;
    open_frame_cut(s, k, delay, pattern + 1, "case B2, after a short line");
  endtask

  // An idle rx reset after a complete frame whose processing has finished.
  task automatic idle_reset_control(int s, int pattern);
    int    raises [ERROR_BITS];
    int    done;
    real   length;
    string what;
    what = $sformatf("case C, idle rx reset after a complete frame of stream %0d", s);
    done = g_frames_done[s];
    push(s, texture(pattern));
    wait_frames(s, done + 1);
    #3000;
    expect_error_clear(what);
    pulse_rx_reset(length);
    count_error_raises(RAISE_WINDOW_NS, raises);
    check_raises(what, 13'h000, raises);
  endtask

  task automatic reset_open_frame_cases();
    int  streams   [OPEN_CASES] = '{2, 0, 1, 3, 2, 0, 1};
    int  positions [OPEN_CASES] = '{5, 40, 200, 251, 255, 300, 383};
    real delays    [3]          = '{0.1, 0.5, 0.88};

    foreach (positions[i]) begin
      open_after_complete(streams[i], positions[i], delays[i % 3] * rx_period, 200 + 2 * i);
    end
    open_after_error(2, 5,   delays[0] * rx_period, 220);
    open_after_error(1, 200, delays[1] * rx_period, 222);
    open_after_error(3, 251, delays[2] * rx_period, 224);
    open_after_error(0, 300, delays[0] * rx_period, 226);
    idle_reset_control(2, 230);
  endtask

  // ================================================================ rx reset at the end of a frame
  // Case D cuts a frame that rx took whole while the core still holds its
  // last tile record (END_RECORD_NS) or its last column line alone
  // (END_LINE_NS), so only the core can report it. Case E drops the
  // last word by an rx reset that falls shortly before the edge that takes
  // it, so only rx can report the frame. Each raises INCOMPLETE once.
  // Every frame here follows an rx reset, so it is fresh and sends no event.
  localparam real END_RECORD_NS = 2.0;
  localparam real END_LINE_NS   = 12.0;
  localparam int  END_WHOLE     = 5;

  task automatic whole_frame_cut(int s, bit record_lost, int pattern);
    int    raises [ERROR_BITS];
    int    done;
    int    k;
    real   delay;
    string what;

    delay = record_lost ? END_RECORD_NS : END_LINE_NS;
    what  = $sformatf("case D, stream %0d frame taken whole, %s in the core", s,
                      record_lost ? string'("last tile record") : string'("last column line"));
    expect_error_clear(what);
    done = g_frames_done[s];
    push(s, texture(pattern));
    while (g_frames_done[s] <= done) @(frame_event);
    reset_after_word(delay, raises);
    check_raises($sformatf("%s, rx_rst_n %0.3f ns after the edge that takes the last word", what, delay),
                 13'h100 << s, raises);

    // The core does not count a frame whose last tile record the reset discarded.
    k = outcomes[s].size() - 1;
    check(k >= 0 && !outcomes[s][k].decided, $sformatf("model: %s, cut frame missing or decided", what));
    if (record_lost && k >= 0) begin
      c_complete[s]--;
      outcomes[s].delete(k);
    end
    check_registers();
  endtask

  // rx_rst_n falls lead before the rising edge that takes the last word.
  task automatic last_word_cut(int s, real lead, int pattern);
    int    raises [ERROR_BITS];
    int    last_line;
    int    last_word;
    real   length;
    string what;

    what      = $sformatf("case E, stream %0d, rx_rst_n %0.2f rx_clk cycles before the edge that takes the last word",
                          s, lead / rx_period);
    last_line = 64 * r_rows - 1;
    last_word = 32 * r_cols - 1;
    expect_error_clear(what);
    push(s, texture(pattern));

    // Word last_word - 2 is driven now, and the last word two rx_clk periods
    // later, so it is taken 2.5 periods from now.
    wait_position(s, last_line, last_word - 1);
    #(2.5 * rx_period - lead);
    pulse_rx_reset(length);
    count_error_raises(RAISE_WINDOW_NS, raises);
    check_raises(what, 13'h100 << s, raises);
  endtask

  task automatic frame_end_reset_cases();
    int  streams [END_WHOLE] = '{0, 1, 1, 2, 3};
    bit  records [END_WHOLE] = '{1, 1, 0, 0, 1};
    real leads   [4]         = '{1.2, 1.5, 1.8, 1.5};

    foreach (streams[i]) begin
      whole_frame_cut(streams[i], records[i], 240 + i);
    end
    foreach (leads[s]) begin
      last_word_cut(s, leads[s] * rx_period, 250 + s);
    end
  endtask

  task automatic test_reset_open_frame();
    bring_up();
    reg_write(REG_GRID, 32'h0000_0208);
    #1000;
    reset_open_frame_cases();
    check_registers();
  endtask

  // ================================================================ main
  initial begin
    realtime timeout;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.888;
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    fill_crc_table();
    model_clear();
    begin
      logic [31:0] crc;
      string       text;
      text = "123456789";
      crc  = 32'hFFFF_FFFF;
      for (int i = 0; i < text.len(); i++) begin
        crc = (crc >> 8) ^ crc_table[crc[7:0] ^ text[i]];
      end
      check(~crc == 32'hCBF4_3926, $sformatf("reference CRC-32 of 123456789 is %h", ~crc));
    end
    model_defaults();
    $display("CHECK test %s seed %0d, core_clk %0.3f ns, rx_clk %0.3f ns, pclk %0.1f ns",
             test_name, seed, core_period, rx_period, pclk_period);
    start_clocks();

    timeout = 1000.0 * plusarg_int("timeout_us", 20000);
    fork
      begin
        #(timeout);
        $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, timeout);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload":           test_workload();
      "stuck":              test_stuck();
      "scenes":             test_scenes();
      "config":             test_config();
      "malformed":          test_malformed();
      "resets":             test_resets();
      "reset_phase":        test_reset_phase();
      "reset_cut":          test_reset_cut();
      "error_incomplete":   test_error_incomplete();
      "apb_reset_read":     test_apb_reset_read();
      "error_rx_reset":     begin
                              test_error_rx_reset();
                              error_reset_window_cases();
                              reset_open_frame_cases();
                              frame_end_reset_cases();
                              check_registers();
                            end
      "error_reset_window": test_error_reset_window();
      "reset_open_frame":   test_reset_open_frame();
      "reset_sweep":        wait (sweep_done);
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    $display("CHECK %0d checks, %0d errors, %0.0f ns simulated", checks, errors, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
