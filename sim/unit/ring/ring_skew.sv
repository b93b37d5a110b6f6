// Skewed synchronizer inputs

package ring_skew_pkg;

  localparam int COMMIT = 0;
  localparam int RELEASE = 1;

  // Delay bound and source period per crossing (ns)
  real max_skew [2] = '{0.0, 0.0};
  real source_period [2] = '{8.31669, 13.86116};

  // Planted fault
  function automatic string read_fault();
    string value = "";
    void'($value$plusargs("fault=%s", value));
    return value;
  endfunction

  string fault = read_fault();

  int unsigned state = 32'h2545F491;
  longint      changes [2] = '{0, 0};
  real         longest [2] = '{0.0, 0.0};
  int          attached [2] = '{0, 0};

  function automatic void seed(int unsigned value);
    state = value == 0 ? 32'h2545F491 : value;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  function automatic int attach(string path);
    int crossing = ends_with(path, "u_commit.u_sync") ? COMMIT :
                   ends_with(path, "u_release.u_sync") ? RELEASE : -1;
    if (crossing >= 0) attached[crossing]++;
    return crossing;
  endfunction

  function automatic bit planted(string kind, int crossing);
    return fault == {kind, crossing == COMMIT ? "_commit" : "_release"};
  endfunction

  // Uniform delay up to the bound
  function automatic real draw(int crossing);
    real delay;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    delay = max_skew[crossing] * real'(state) / 4294967295.0;
    changes[crossing]++;
    if (delay > longest[crossing]) longest[crossing] = delay;
    return delay;
  endfunction

endpackage

// Level synchronizer with a delay on every input bit
module sync_level #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter int               COPIES      = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                      clk,
  input  logic [COPIES-1:0]         rst,
  input  logic [COPIES*WIDTH-1:0]   d,
  output logic [COPIES*WIDTH-1:0]   q
);

  localparam int BITS = COPIES * WIDTH;

  int crossing = -1;
  bit binary_fault, jump_fault;

  initial begin
    crossing = ring_skew_pkg::attach($sformatf("%m"));
    binary_fault = crossing >= 0 && ring_skew_pkg::planted("binary", crossing);
    jump_fault = crossing >= 0 && ring_skew_pkg::planted("jump", crossing);
  end

  // Recode each copy for a planted fault, as a binary count or as a count that crosses
  // only when it rests and so jumps by whole frames
  logic [BITS-1:0] binary, rested, source, late, core_d;
  int              moves;

  always_comb
    for (int copy = 0; copy < COPIES; copy++)
      for (int position = 0; position < WIDTH; position++)
        binary[copy*WIDTH + position] = ^(d[copy*WIDTH +: WIDTH] >> position);

  always @(d)
    if (jump_fault) begin
      moves++;
      fork
        begin
          automatic int mine = moves;
          #(3.0 * ring_skew_pkg::source_period[crossing]);
          if (mine == moves) rested = d;
        end
      join_none
    end

  always_comb
    if (binary_fault) source = binary;
    else if (jump_fault) source = rested;
    else source = d;

  // Delay every change, never past the one before
  for (genvar position = 0; position < BITS; position++) begin : gen_bit
    realtime arrival;

    always @(source[position])
      if (crossing >= 0) begin
        realtime delay;
        delay = ring_skew_pkg::draw(crossing);
        if ($realtime + delay < arrival) delay = arrival - $realtime;
        arrival = $realtime + delay;
        late[position] <= #(delay) source[position];
      end
  end

  // Undo the binary recoding after the delays
  always_comb begin
    core_d = late;
    if (crossing < 0) core_d = d;
    else if (binary_fault)
      for (int copy = 0; copy < COPIES; copy++)
        core_d[copy*WIDTH +: WIDTH] = late[copy*WIDTH +: WIDTH] ^ (late[copy*WIDTH +: WIDTH] >> 1);
  end

  sync_level_core #(.WIDTH(WIDTH), .STAGES(STAGES), .COPIES(COPIES), .RESET_VALUE(RESET_VALUE)) u_cell (
    .clk (clk),
    .rst (rst),
    .d   (core_d),
    .q   (q)
  );

endmodule
