// Spy records of a case

package tb_spy_pkg;

  // Records of spy.txt in file order, each a run of words in words[]
  logic [63:0] words [$];
  int          record_sequence [$];
  int          record_first [$];
  int          record_length [$];

  function automatic logic [1:0] kind(logic [63:0] word);
    return word[63:62];
  endfunction

  function automatic int find(int event_number);
    foreach (record_sequence[i])
      if (record_sequence[i] == event_number) return i;
    return -1;
  endfunction

  // Load spy.txt, 0 when it cannot be used
  function automatic bit load();
    int     fd, line_number = 1;
    string  tokens[$];
    longint event_number, value;

    fd = tb_pkg::open_case("spy.txt");
    if (fd == 0) return 0;
    while (tb_pkg::next_line(fd, tokens, line_number)) begin
      if (tokens.size() != 2 || !tb_pkg::parse_dec(tokens[0], event_number) || event_number < 0 ||
          event_number > 'hffff || !tb_pkg::parse_hex(tokens[1], value)) begin
        tb_pkg::bad_line("spy.txt", line_number, "expected a sequence number and a 64-bit word");
        $fclose(fd);
        return 0;
      end
      if (record_sequence.size() == 0 || record_sequence[$] != int'(event_number)) begin
        if (find(int'(event_number)) >= 0) begin
          tb_pkg::bad_line("spy.txt", line_number, "sequence number seen before");
          $fclose(fd);
          return 0;
        end
        record_sequence.push_back(int'(event_number));
        record_first.push_back(words.size());
        record_length.push_back(0);
      end
      words.push_back(64'(value));
      record_length[$]++;
    end
    $fclose(fd);

    // Each record is a header, its data words and a trailer that gives its length
    foreach (record_sequence[i]) begin
      logic [63:0] header = words[record_first[i]];
      logic [63:0] trailer = words[record_first[i] + record_length[i] - 1];
      if (record_length[i] < 2 || kind(header) != 2'b10 || kind(trailer) != 2'b11 ||
          int'(trailer[39:28]) != record_length[i] || int'(header[59:44]) != record_sequence[i]) begin
        tb_pkg::fail($sformatf("spy.txt: record of event %0d is not a header, data and trailer of its length",
                               record_sequence[i]));
        return 0;
      end
    end
    $display("spy.txt: %0d records, %0d words", record_sequence.size(), words.size());
    return 1;
  endfunction

  // Compare a record read from the SRAM with the record of its event. Data words of
  // different links come in a free order, so they are compared as sorted lists.
  function automatic string compare(logic [63:0] found [$]);
    int          index, first;
    logic [63:0] expected_data [$], found_data [$];
    string       text = "";

    if (found.size() < 2) return "record shorter than a header and a trailer";
    index = find(int'(found[0][59:44]));
    if (index < 0) return $sformatf("event %0d has no record in spy.txt", found[0][59:44]);
    first = record_first[index];
    if (found.size() != record_length[index])
      return $sformatf("%0d words, spy.txt has %0d", found.size(), record_length[index]);
    if (found[0] !== words[first])
      text = {text, $sformatf(" header %016h, expected %016h", found[0], words[first])};
    if (found[$] !== words[first + record_length[index] - 1])
      text = {text, $sformatf(" trailer %016h, expected %016h", found[$],
                              words[first + record_length[index] - 1])};
    for (int i = 1; i < found.size() - 1; i++) begin
      found_data.push_back(found[i]);
      expected_data.push_back(words[first + i]);
    end
    found_data.sort();
    expected_data.sort();
    foreach (found_data[i])
      if (found_data[i] !== expected_data[i]) begin
        text = {text, $sformatf(" data word %016h where spy.txt sorts %016h", found_data[i], expected_data[i])};
        break;
      end
    return text;
  endfunction

endpackage
