// Timing receiver driver

module tb_ttc (
  input  logic       fe_clk,
  output logic       l1a,
  output logic       ecr,
  output logic       bcr,
  output logic [7:0] ttype,
  output logic       ttype_stb,
  output logic       ready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    longint     bc;
    logic [7:0] flags;
    logic [7:0] ttype;
  } entry_t;

  entry_t entries [$];
  int     next_entry = 0;
  int     accepts_sent = 0;
  longint accept_bc [$];
  bit     ecr_request = 0;

  // Load ttc.txt, 0 when it cannot be used
  function automatic bit load();
    int     fd, line_number = 1;
    string  tokens[$];
    longint bc, flags, type_value, last_bc = -1;

    fd = tb_pkg::open_case("ttc.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 3 || !tb_pkg::parse_dec(tokens[0], bc) ||
          !tb_pkg::parse_hex(tokens[1], flags) || !tb_pkg::parse_hex(tokens[2], type_value) ||
          flags > 'h3f || type_value > 'hff || bc <= last_bc) begin
        tb_pkg::bad_line("ttc.txt", line_number, "expected bc, flags and type in increasing bc");
        $fclose(fd);
        return 0;
      end
      last_bc = bc;
      entries.push_back('{bc, 8'(flags), 8'(type_value)});
      if (flags & 'h10) tb_pkg::stop_bc.push_back(bc);
      if (flags & 'h20) tb_pkg::return_bc.push_back(bc);
      if (flags & 'h01) accept_bc.push_back(bc);
    end
    $fclose(fd);
    $display("ttc.txt: %0d lines, %0d accepts, %0d clock stops", entries.size(), accept_bc.size(),
             tb_pkg::stop_bc.size());
    return 1;
  endfunction

  // Send one ECR ahead of the run start
  task automatic send_ecr();
    ecr_request = 1;
    wait (!ecr_request);
  endtask

  // Raise L1A now for one crossing, outside ttc.txt. The caller starts 3 ns after
  // a bunch clock edge, clear of the 2 ns output delay below, so the next edge
  // samples it and the edge after that clears it.
  int accepts_injected = 0;

  task automatic inject_accept();
    l1a = 1'b1;
    accepts_injected++;
  endtask

  initial begin
    l1a = 1'b0;
    ecr = 1'b0;
    bcr = 1'b0;
    ttype = '0;
    ttype_stb = 1'b0;
    ready = 1'b0;
    #(2us);
    ready = 1'b1;
  end

  // Drive each crossing's signals a short output delay after its edge
  always @(posedge fe_clk) begin
    longint     bc;
    logic [7:0] flags;
    logic [7:0] type_value;

    bc = tb_pkg::bc();
    flags = '0;
    type_value = '0;
    if (ecr_request) begin
      flags = 8'h02;
      ecr_request = 0;
    end else if (bc >= 0 && next_entry < entries.size() && entries[next_entry].bc == bc) begin
      flags = entries[next_entry].flags;
      type_value = entries[next_entry].ttype;
      next_entry++;
      if ((flags & 8'h0f) != 0 && (flags & 8'h10) != 0)
        tb_pkg::fail($sformatf("ttc.txt: BC %0d drives signals on the crossing the clock stops", bc));
      if (flags[0]) accepts_sent++;
    end

    #(2ns);
    l1a = flags[0];
    ecr = flags[1];
    bcr = flags[2];
    ttype_stb = flags[3];
    ttype = flags[3] ? type_value : 8'h00;
  end

endmodule
