// Front-end lane streams

`include "tb_paths.svh"

package tb_lane_pkg;

  localparam int LANES = 32;
  localparam logic [9:0] K28_5_NEG = 10'h0fa;
  localparam logic [9:0] K28_5_POS = 10'h305;

  typedef struct {
    longint slot;
    int     kind;
    int     rd;
    int     count;
  } record_t;

  // Records and frame symbols of every lane that have been read and not yet played.
  // A frame's symbols sit at the front of its lane's queue when its record is taken.
  record_t     records [LANES][$];
  logic [9:0]  symbols [LANES][$];

  // Stream state
  longint      char_index [LANES];
  longint      start_char = -1;
  logic [9:0]  current [LANES];
  int          bit_position [LANES];
  bit          rd_positive [LANES];
  bit          lost [LANES];
  int          frame_left [LANES];

  // Findings, reported by the testbench
  int          rd_mismatches = 0;
  int          late_records = 0;

  // lanes.txt is read a window at a time, so that a case of any length can play
  // from a file or a named pipe
  localparam longint READ_AHEAD = 24000;

  int          lanes_fd = 0;
  int          lanes_line = 1;
  longint      loaded_slot = -1;
  bit          lanes_done = 0;
  bit          lanes_bad = 0;
  longint      frames_read = 0;
  longint      faults_read = 0;
  longint      symbols_read = 0;

  function automatic void reset_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      records[lane].delete();
      symbols[lane].delete();
      char_index[lane] = 0;
      bit_position[lane] = 0;
      rd_positive[lane] = 0;
      lost[lane] = 0;
      frame_left[lane] = 0;
    end
  endfunction

  function automatic void lanes_fault(string why);
    tb_pkg::bad_line("lanes.txt", lanes_line, why);
    lanes_bad = 1;
    lanes_done = 1;
    $fclose(lanes_fd);
  endfunction

  // Read records until one lies beyond the given slot or the file ends
  function automatic void read_lanes_until(longint slot);
    string  tokens[$];
    longint lane, record_slot, kind, count, rd, symbol;

    while (!lanes_done && loaded_slot <= slot) begin
      if (!tb_pkg::next_line(lanes_fd, tokens, lanes_line)) begin
        lanes_done = 1;
        $fclose(lanes_fd);
        return;
      end
      if (tokens.size() != 5 || !tb_pkg::parse_dec(tokens[0], lane) ||
          !tb_pkg::parse_dec(tokens[1], record_slot) || !tb_pkg::parse_dec(tokens[2], kind) ||
          !tb_pkg::parse_dec(tokens[3], count) || !tb_pkg::parse_dec(tokens[4], rd) || lane < 0 ||
          lane >= LANES || kind < 0 || kind > 2 || count < 0 || rd < 0 || rd > 1 ||
          record_slot < loaded_slot) begin
        lanes_fault("expected lane, slot, kind, count and rd, sorted by slot");
        return;
      end
      loaded_slot = record_slot;
      records[lane].push_back('{record_slot, int'(kind), int'(rd), int'(count)});
      if (kind == 0) frames_read++;
      else faults_read++;

      // Symbols follow on as many lines as they need
      while (count > 0) begin
        if (!tb_pkg::next_line(lanes_fd, tokens, lanes_line)) begin
          lanes_fault("file ends inside a frame");
          return;
        end
        foreach (tokens[i]) begin
          if (count == 0 || !tb_pkg::parse_hex(tokens[i], symbol) || symbol > 'h3ff) begin
            lanes_fault("bad or surplus symbol");
            return;
          end
          symbols[lane].push_back(10'(symbol));
          symbols_read++;
          count--;
        end
      end
    end
  endfunction

  // Open lanes.txt and read its first window, 0 when it cannot be used
  function automatic bit open_lanes();
    reset_lanes();
    lanes_fd = tb_pkg::open_case("lanes.txt");
    if (lanes_fd == 0) return 0;
    read_lanes_until(READ_AHEAD);
    return !lanes_bad;
  endfunction

  function automatic void drop_symbols(int lane, int count);
    repeat (count) void'(symbols[lane].pop_front());
  endfunction

  function automatic int ones(logic [9:0] symbol);
    int count = 0;
    for (int i = 0; i < 10; i++) count += symbol[i];
    return count;
  endfunction

  // Update the running disparity as the case chapter states
  function automatic void account(int lane, logic [9:0] symbol);
    int count = ones(symbol);
    if (count == 6)      rd_positive[lane] = 1;
    else if (count == 4) rd_positive[lane] = 0;
  endfunction

  function automatic logic [9:0] idle(int lane);
    return rd_positive[lane] ? K28_5_POS : K28_5_NEG;
  endfunction

  // Apply the records of this slot
  function automatic void take_records(int lane, longint slot);
    if (!lanes_done && loaded_slot <= slot) read_lanes_until(slot + READ_AHEAD);
    while (records[lane].size() > 0 && records[lane][0].slot <= slot) begin
      record_t record = records[lane].pop_front();
      if (record.slot < slot) begin
        late_records++;
        $display("[%0t] lane %0d: record of kind %0d for slot %0d found the lane busy until slot %0d",
                 $time, lane, record.kind, record.slot, slot);
        if (record.kind == 0) begin
          drop_symbols(lane, record.count);
          continue;
        end
      end
      case (record.kind)
        0: begin
          if (lost[lane]) begin
            drop_symbols(lane, record.count);
          end else begin
            if (record.rd != int'(rd_positive[lane])) begin
              rd_mismatches++;
              $display("[%0t] lane %0d: frame at slot %0d was encoded with RD%s, the lane is at RD%s",
                       $time, lane, record.slot, record.rd ? "+" : "-", rd_positive[lane] ? "+" : "-");
            end
            frame_left[lane] = record.count;
          end
        end
        1: begin
          lost[lane] = 1;
          drop_symbols(lane, frame_left[lane]);
          frame_left[lane] = 0;
        end
        2: begin
          lost[lane] = 0;
          rd_positive[lane] = 0;
        end
        default: ;
      endcase
    end
  endfunction

  // Next character of a lane, all zeros while the lane is lost
  function automatic logic [9:0] next_symbol(int lane);
    longint     character = char_index[lane];
    logic [9:0] symbol;

    char_index[lane]++;
    if (start_char < 0 || character < start_char) begin
      symbol = idle(lane);
      account(lane, symbol);
      return symbol;
    end

    if (frame_left[lane] == 0) take_records(lane, character - start_char);

    if (lost[lane]) return 10'h000;
    if (frame_left[lane] > 0) begin
      symbol = symbols[lane].pop_front();
      frame_left[lane]--;
    end else begin
      symbol = idle(lane);
    end
    account(lane, symbol);
    return symbol;
  endfunction

  // Bit 9 of every character is sent first
  function automatic logic next_bit(int lane);
    logic bit_value;

    if (bit_position[lane] == 0) current[lane] = next_symbol(lane);
    bit_value = current[lane][9 - bit_position[lane]];
    bit_position[lane] = (bit_position[lane] + 1) % 10;
    return bit_value;
  endfunction

  // Parallel lane mode: bits wait here for the gearing register hook, earliest in bit 0
  bit           parallel = 0;
  bit           parallel_read = 0;
  string        left_side = `TB_LEFT_SIDE;
  string        right_side = `TB_RIGHT_SIDE;
  logic [255:0] queue_bits [LANES];
  int           queue_fill [LANES];
  int           bits_due [LANES];
  int           queue_target [LANES];
  bit           queue_started [LANES];
  int           hooked = 0;
  int           slips [LANES];
  int           underruns [LANES];

  function automatic bit parallel_mode();
    if (!parallel_read) begin
      parallel = $test$plusargs("lanes_parallel");
      parallel_read = 1;
    end
    return parallel;
  endfunction

  function automatic int index_after(string name, string key);
    for (int i = 0; i + key.len() <= name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key) return i + key.len();
    return -1;
  endfunction

  // Map a gearing register instance to its lane, -1 when it is not a lane
  function automatic int iddr_lane(string name);
    int side, lane_at, lane = 0;

    if (!parallel_mode()) return -1;
    if (index_after(name, left_side) >= 0)       side = 0;
    else if (index_after(name, right_side) >= 0) side = 1;
    else return -1;
    lane_at = index_after(name, "gen_lane[");
    if (lane_at < 0) return -1;
    while (lane_at < name.len() && name.getc(lane_at) >= "0" && name.getc(lane_at) <= "9") begin
      lane = lane * 10 + (name.getc(lane_at) - "0");
      lane_at++;
    end
    hooked++;
    return 16 * side + lane;
  endfunction

  // Queue 12 bits per crossing on average, one whole character at a time. While the
  // lane clock is stopped the oldest bits are dropped, which keeps the queue short.
  function automatic void push_crossing(int lane);
    logic [9:0] symbol;

    bits_due[lane] += 12;
    while (bits_due[lane] >= 10) begin
      symbol = next_symbol(lane);
      for (int i = 0; i < 10; i++) queue_bits[lane][queue_fill[lane] + i] = symbol[9 - i];
      queue_fill[lane] += 10;
      bits_due[lane] -= 10;
    end
    if (queue_fill[lane] > 160) begin
      queue_bits[lane] = queue_bits[lane] >> (queue_fill[lane] - 64);
      queue_fill[lane] = 64;
    end
  endfunction

  // Q0 takes the earliest bit. After a pause of the lane clock the backlog is
  // dropped, which the receiver sees as a slip and realigns.
  function automatic logic [3:0] take_bits(int lane);
    logic [3:0] bits = '0;

    if (!queue_started[lane]) begin
      queue_target[lane] = 32 + (lane * 7) % 10;
      queue_started[lane] = 1;
    end
    if (queue_fill[lane] > queue_target[lane] + 40) begin
      slips[lane]++;
      queue_bits[lane] = queue_bits[lane] >> (queue_fill[lane] - queue_target[lane]);
      queue_fill[lane] = queue_target[lane];
    end
    if (queue_fill[lane] < 4) begin
      underruns[lane]++;
      return bits;
    end
    bits = queue_bits[lane][3:0];
    queue_bits[lane] = queue_bits[lane] >> 4;
    queue_fill[lane] -= 4;
    return bits;
  endfunction

endpackage
