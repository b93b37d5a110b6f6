// Table backdoor into the netlist's block RAM cells

  // Every table word sits in 18-bit slices, low bits in slice 0, at the word's address
  localparam int BEND_WORD_WIDTH = 10 + ecc_pkg::check_width(10);

  function automatic logic [31:0] netlist_bend_read(int entry);
    return 32'(u_dut.\u_router.u_bend.gen_tiles.gen_tile[0].u_ebr .mem[entry][BEND_WORD_WIDTH-1:0]);
  endfunction

  task automatic netlist_bend_write(int entry, logic [31:0] word);
    u_dut.\u_router.u_bend.gen_tiles.gen_tile[0].u_ebr .mem[entry] = 18'(word[BEND_WORD_WIDTH-1:0]);
  endtask

  function automatic logic [71:0] netlist_cal_read(int copy, int row);
    if (copy == 0)
      return {u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[3].u_ebr .mem[row], u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[2].u_ebr .mem[row],
              u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[1].u_ebr .mem[row], u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[0].u_ebr .mem[row]};
    return {u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[3].u_ebr .mem[row], u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[2].u_ebr .mem[row],
            u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[1].u_ebr .mem[row], u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[0].u_ebr .mem[row]};
  endfunction

  task automatic netlist_cal_write(int row, logic [71:0] word);
    {u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[3].u_ebr .mem[row], u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[2].u_ebr .mem[row],
     u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[1].u_ebr .mem[row], u_dut.\gen_table[0].u_cal_table.u_ram.gen_tile[0].u_ebr .mem[row]} = word;
    {u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[3].u_ebr .mem[row], u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[2].u_ebr .mem[row],
     u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[1].u_ebr .mem[row], u_dut.\gen_table[1].u_cal_table.u_ram.gen_tile[0].u_ebr .mem[row]} = word;
  endtask
