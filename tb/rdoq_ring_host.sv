`timescale 1ns/1ps

module rdoq_ring_host (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import rdoq_model_pkg::*;
  import rdoq_tb_pkg::*;

  localparam int    SLOTS = 256;
  localparam int    NODE_GAP = 8;
  localparam int    TAKE_AFTER_RESET = 4;     // ring cycles after ring_rst_n rises
  localparam int    DROP_WINDOW = 18;         // 16 ring cycles and the input register
  localparam int    CORE_SETTLE = 24;         // ring cycles after a core reset
  localparam int    RESULT_SETTLE = 12;       // ring cycles after a core reset; interface note, Resets
  localparam int    MAX_TRIES = 400;
  localparam real   STROBE = 8.5;             // ns after a ring_clk edge

  int     gap = NODE_GAP;
  bit     checking = 0;
  int     errors = 0;
  int     latency = 0;
  bit     judge_results = 1;                // 0: read results are kept for the test to judge
  longint strobe_k = 0;

  int     frames_sent = 0;
  int     frames_refused = 0;
  int     frames_forwarded = 0;
  int     reads_checked = 0;
  int     ring_resets = 0;

  // FRAMES IN FLIGHT

  frame_t slot_frame [SLOTS];
  longint slot_k_in [SLOTS];
  bit     slot_spaced [SLOTS];
  bit     slot_back [SLOTS];
  bit     slot_done [SLOTS];
  logic [4:0][15:0] slot_got [SLOTS];      // payload as it came back
  int     next_id = 0;
  int     tx_queue [$];
  int     in_flight [$];

  // node history by ring edge
  bit     ring_low_hist [64];
  bit     in_valid_hist [64];
  longint ring_low_k = -1000;
  longint ring_reset_k = -1000;
  longint core_low_k = -1000;
  longint node_k [2] = '{-1000, -1000};

  // result of the node's last read
  localparam int READ_NONE = 0, READ_HELD = 1, READ_UNSURE = 2;
  int          read_state = READ_NONE;
  logic [1:0]  read_kind = '0;
  logic [7:0]  read_addr = '0;
  logic [63:0] read_data = '0;
  longint      read_k = 0;

  // writes taken, for repeating after a ring reset
  frame_t taken_frame [$];
  longint taken_k [$];
  frame_t redo [$];

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR: ring: %s (ring edge %0d, %t)", what, strobe_k, $realtime);
  endtask

  // TRANSMIT

  longint line_free_k = 0;
  int     tx_id = -1;
  int     tx_beat = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  localparam real DRIVE = 1.0;               // ns after a ring_clk edge

  initial forever begin
    longint k;
    @(posedge ring_clk);
    #(DRIVE);
    k = strobe_k + 1;
    if (tx_id >= 0 && tx_beat < slot_frame[tx_id % SLOTS].length) begin
      ring_in_valid = 1'b1;
      ring_in_data = slot_frame[tx_id % SLOTS].payload[tx_beat];
      tx_beat++;
      if (tx_beat == slot_frame[tx_id % SLOTS].length) begin
        line_free_k = k + 2;
        tx_id = -1;
      end
    end else if (tx_queue.size() > 0 && k >= line_free_k &&
                 (slot_frame[tx_queue[0] % SLOTS].hop != 0 || k - node_k[0] >= gap)) begin
      automatic int id = tx_queue.pop_front();
      automatic frame_t f = slot_frame[id % SLOTS];
      ring_in_valid = 1'b1;
      ring_in_data = {f.hop, f.done, f.write, f.kind, f.addr};
      slot_k_in[id % SLOTS] = k;
      if (f.hop == 0) begin
        slot_spaced[id % SLOTS] = (k - node_k[0] >= NODE_GAP) && (node_k[0] - node_k[1] >= NODE_GAP);
        node_k[1] = node_k[0];
        node_k[0] = k;
      end
      in_flight.push_back(id);
      frames_sent++;
      tx_id = id;
      tx_beat = 0;
      if (f.length == 0) begin
        line_free_k = k + 2;
        tx_id = -1;
      end
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 16'(rand32(S_RJUNK));
    end
  end

  task automatic submit(frame_t f, output int id);
    id = next_id++;
    slot_frame[id % SLOTS] = f;
    slot_back[id % SLOTS] = 0;
    slot_done[id % SLOTS] = 0;
    tx_queue.push_back(id);
  endtask

  task automatic wait_back(int id);
    int waited = 0;
    while (!slot_back[id % SLOTS]) begin
      @(posedge ring_clk);
      if (++waited > 2000) begin
        fail($sformatf("frame %0d never came back", id));
        return;
      end
    end
  endtask

  // addressed operation, repeated until the node takes it; repeats of dropped writes go first
  task automatic node_op(frame_t f);
    frame_t todo [$];
    int tries = 0;
    todo.push_back(f);
    while (todo.size() > 0) begin
      int id;
      while (redo.size() > 0) todo.push_front(redo.pop_back());
      submit(todo[0], id);
      wait_back(id);
      if (!checking) return;
      if (slot_done[id % SLOTS]) begin
        void'(todo.pop_front());
        tries = 0;
      end else if (++tries > MAX_TRIES) begin
        fail("operation never taken");
        return;
      end
    end
  endtask

  task automatic write(int kind, int addr, logic [63:0] data);
    node_op(make_frame(0, 1, kind, addr, data));
  endtask

  task automatic read(int kind, int addr);
    node_op(make_frame(0, 0, kind, addr, '0));
  endtask

  // collects the result of the previous read
  task automatic collect();
    read(KIND_CONFIG, 8'h30);
  endtask

  // a frame for another node, with arbitrary header bits and payload
  task automatic pass_by(int hop);
    frame_t f;
    int id;
    bit write = chance(S_RING, 50);
    int kind = pick(S_RING, 0, 3);
    int addr = pick(S_RING, 0, 255);
    f = make_frame(hop, write, kind, addr, rand64(S_RING));
    f.done = chance(S_RING, 30);
    for (int b = 0; b < 5; b++) f.payload[b] = 16'(rand32(S_RING));
    submit(f, id);
    wait_back(id);
  endtask

  // frames to the node at a chosen spacing without waiting; those refused are repeated
  task automatic burst(frame_t fs [$], int spacing);
    int ids [$];
    gap = spacing;
    foreach (fs[i]) begin
      int id;
      submit(fs[i], id);
      ids.push_back(id);
    end
    foreach (ids[i]) wait_back(ids[i]);
    gap = NODE_GAP;
    foreach (ids[i])
      if (!slot_done[ids[i] % SLOTS]) node_op(slot_frame[ids[i] % SLOTS]);
  endtask

  function automatic bit done_of(int id);
    return slot_done[id % SLOTS];
  endfunction

  function automatic logic [4:0][15:0] payload_of(int id);
    return slot_got[id % SLOTS];
  endfunction

  // the host's number of the ring edge after which the frame's header was sent
  function automatic longint k_in_of(int id);
    return slot_k_in[id % SLOTS];
  endfunction

  // no repeats of writes taken so far
  task automatic forget_taken();
    redo.delete();
    taken_frame.delete();
    taken_k.delete();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic drain();
    while (tx_queue.size() > 0 || in_flight.size() > 0 || tx_id >= 0) @(posedge ring_clk);
  endtask

  // checking starts on a quiet line
  task automatic start_checking();
    while (tx_queue.size() > 0 || tx_id >= 0) @(posedge ring_clk);
    repeat (8) @(posedge ring_clk);
    in_flight.delete();
    latency = 0;
    read_state = READ_NONE;
    checking = 1;
  endtask

  // RECEIVE

  logic        prev_out_valid = 1'b0;
  int          low_run = 0;
  int          out_id = -1;
  int          out_beat = 0;
  int          payload_mode = 0;          // 0 unchanged, 1 unchecked, 2 read result
  bit          invalid_allowed = 0;
  logic [4:0][15:0] payload_expect;

  function automatic bit must_take(longint k_in, int id);
    return slot_spaced[id % SLOTS] && (ring_low_k <= k_in - 1 - TAKE_AFTER_RESET) &&
           (core_low_k <= k_in - CORE_SETTLE);
  endfunction

  task automatic ring_reset_seen(longint k);
    ring_resets++;
    ring_reset_k = k;
    while (taken_k.size() > 0 && taken_k[0] < k - DROP_WINDOW) begin
      void'(taken_k.pop_front());
      void'(taken_frame.pop_front());
    end
    foreach (taken_frame[i]) redo.push_back(taken_frame[i]);
    taken_frame.delete();
    taken_k.delete();
    if (read_state != READ_NONE)
      read_state = (read_k >= k - DROP_WINDOW) ? READ_UNSURE : READ_NONE;
  endtask

  // an operation taken just before a ring reset whose header comes back after it
  function automatic bit droppable(longint k_in);
    return ring_reset_k >= k_in && ring_reset_k - k_in <= DROP_WINDOW;
  endfunction

  task automatic take(frame_t f, longint k_in);
    if (f.write) begin
      host_tables.write(f.kind, f.addr, f.data);
      if (droppable(k_in)) redo.push_back(f);
      taken_frame.push_back(f);
      taken_k.push_back(k_in);
      while (taken_k.size() > 8) begin
        void'(taken_k.pop_front());
        void'(taken_frame.pop_front());
      end
      payload_mode = 0;
      return;
    end

    // the payload is the result held before this read
    payload_mode = 2;
    payload_expect = '0;
    invalid_allowed = 1;
    if (read_state != READ_NONE) begin
      payload_expect[0] = {1'b1, 5'b0, read_kind, read_addr};
      payload_expect[4:1] = read_data;
      invalid_allowed = (read_state == READ_UNSURE) ||
                  (k_in - read_k < NODE_GAP) || (k_in - core_low_k < RESULT_SETTLE);
    end
    read_state = droppable(k_in) ? READ_UNSURE : READ_HELD;
    read_kind = f.kind;
    read_addr = f.addr;
    read_data = host_tables.read(f.kind, f.addr);
    read_k = k_in;
    if (!judge_results) payload_mode = 1;
  endtask

  // The node's reset synchronizer lets the reset act from the third edge
  // at which ring_rst_n is sampled low.
  function automatic bit ring_reset_on(longint k);
    return ring_low_hist[k % 64] && ring_low_hist[(k - 1) % 64] && ring_low_hist[(k - 2) % 64];
  endfunction

  task automatic header_back(longint k, logic [15:0] h);
    int id;
    frame_t f;
    longint k_in;
    if (in_flight.size() == 0) begin
      fail($sformatf("frame %h on ring_out with none in flight", h));
      out_id = -1;
      return;
    end
    id = in_flight.pop_front();
    f = slot_frame[id % SLOTS];
    k_in = slot_k_in[id % SLOTS];
    out_id = id;
    out_beat = 0;
    payload_mode = 0;
    slot_got[id % SLOTS] = '0;

    if (latency == 0) begin
      latency = int'(k - k_in);
      if (latency < 1 || latency > 2) fail($sformatf("ring forwarding takes %0d cycles", latency));
    end else if (k - k_in != latency) begin
      fail($sformatf("frame %0d forwarded after %0d cycles, earlier ones after %0d", id, k - k_in, latency));
    end

    if (h[15:12] !== 4'(f.hop - 1))
      fail($sformatf("frame %0d hop count %0d, sent %0d", id, h[15:12], f.hop));
    if (h[10:0] !== {f.write, f.kind, f.addr})
      fail($sformatf("frame %0d header %h, sent %h", id, h, {f.hop, f.done, f.write, f.kind, f.addr}));

    if (f.hop != 0) begin
      if (h[11] !== f.done) fail($sformatf("frame %0d for another node changed its done bit", id));
      frames_forwarded++;
    end else begin
      slot_done[id % SLOTS] = (h[11] === 1'b1);
      if (h[11] === 1'b1 && ring_reset_on(k_in))
        fail($sformatf("frame %0d taken while ring_rst_n was low", id));
      if (h[11] !== 1'b1 && must_take(k_in, id))
        fail($sformatf("frame %0d (%s kind %0d addr %h) not taken at full spacing", id,
                       f.write ? "write" : "read", f.kind, f.addr));
      if (h[11] === 1'b1) take(f, k_in);
      else begin
        frames_refused++;
        payload_mode = (f.write || ring_reset_on(k_in)) ? 0 : 1;
      end
    end
    if (payload_mode == 0) payload_expect = f.payload;
    slot_back[id % SLOTS] = 1;
  endtask

  task automatic payload_back(logic [15:0] d);
    int b = out_beat++;
    if (out_id < 0 || b > 4) return;
    slot_got[out_id % SLOTS][b] = d;
    case (payload_mode)
      0: if (d !== payload_expect[b])
           fail($sformatf("frame %0d payload beat %0d is %h, sent %h", out_id, b, d, payload_expect[b]));
      2: begin
        if (b == 0) begin
          reads_checked++;
          if (d[15] === 1'b0 && invalid_allowed) payload_mode = 1;
          else if (d !== payload_expect[0])
            fail($sformatf("read status %h, expected %h", d, payload_expect[0]));
        end else if (d !== payload_expect[b]) begin
          fail($sformatf("read of kind %0d addr %h: data beat %0d is %h, expected %h",
                         payload_expect[0][9:8], payload_expect[0][7:0], b, d, payload_expect[b]));
        end
      end
      default: ;
    endcase
  endtask

  initial forever begin
    @(posedge ring_clk);
    #(STROBE);
    sample();
  end

  task automatic sample();
    longint k;
    strobe_k++;
    k = strobe_k;
    in_valid_hist[k % 64] = (ring_in_valid === 1'b1);
    ring_low_hist[k % 64] = (ring_rst_n !== 1'b1);
    // the node's synchronizer lets the reset act from the third low sample
    if (ring_rst_n !== 1'b1) begin
      ring_low_k = k;
      low_run++;
      if (low_run == 3 && checking) ring_reset_seen(k);
    end else begin
      low_run = 0;
    end
    if (rst_n !== 1'b1) core_low_k = k;
    if (!checking) begin
      prev_out_valid = ring_out_valid;
      return;
    end

    if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
    else if (ring_out_valid && $isunknown(ring_out_data)) fail("ring_out_data unknown while valid");
    if (latency != 0 && ring_out_valid !== in_valid_hist[(k - latency) % 64])
      fail($sformatf("ring_out_valid %b, ring_in_valid was %b", ring_out_valid,
                     in_valid_hist[(k - latency) % 64]));
    if (ring_out_valid === 1'b1) begin
      if (prev_out_valid !== 1'b1) header_back(k, ring_out_data);
      else payload_back(ring_out_data);
    end
    prev_out_valid = ring_out_valid;
  endtask

endmodule
