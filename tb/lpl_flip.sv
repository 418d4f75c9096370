`timescale 1ns / 1ps

module lpl_flip_tb #(
  parameter int GAMMA_ENTRIES = 32
);

  import lpl_model_pkg::*;

  lpl_tb #(.GAMMA_ENTRIES(GAMMA_ENTRIES)) tb ();

  `define LPL_ZONE_MACRO(b) tb.dut.u_zone_acc.g_parity_bank[b].u_bank.u_macro
  `define LPL_GAIN_MACRO(b) tb.dut.u_rate.g_bank[b].u_bank.u_macro

  // array access by bank number

  function automatic bit [33:0] zone_word(int bank, int address);
    case (bank)
      0: return `LPL_ZONE_MACRO(0).mem[address];
      1: return `LPL_ZONE_MACRO(1).mem[address];
      2: return `LPL_ZONE_MACRO(2).mem[address];
      3: return `LPL_ZONE_MACRO(3).mem[address];
      4: return `LPL_ZONE_MACRO(4).mem[address];
      5: return `LPL_ZONE_MACRO(5).mem[address];
      6: return `LPL_ZONE_MACRO(6).mem[address];
      default: return `LPL_ZONE_MACRO(7).mem[address];
    endcase
  endfunction

  function automatic void flip_zone(int bank, int address, bit [33:0] mask);
    case (bank)
      0: `LPL_ZONE_MACRO(0).mem[address] ^= mask;
      1: `LPL_ZONE_MACRO(1).mem[address] ^= mask;
      2: `LPL_ZONE_MACRO(2).mem[address] ^= mask;
      3: `LPL_ZONE_MACRO(3).mem[address] ^= mask;
      4: `LPL_ZONE_MACRO(4).mem[address] ^= mask;
      5: `LPL_ZONE_MACRO(5).mem[address] ^= mask;
      6: `LPL_ZONE_MACRO(6).mem[address] ^= mask;
      default: `LPL_ZONE_MACRO(7).mem[address] ^= mask;
    endcase
  endfunction

  function automatic bit [63:0] gain_word(int bank, int address);
    if (bank == 0) return `LPL_GAIN_MACRO(0).mem[address];
    return `LPL_GAIN_MACRO(1).mem[address];
  endfunction

  function automatic void flip_gain(int bank, int address, bit [63:0] mask);
    if (bank == 0) `LPL_GAIN_MACRO(0).mem[address] ^= mask;
    else `LPL_GAIN_MACRO(1).mem[address] ^= mask;
  endfunction

  // requests of the bench, served in the time step in which they are posted

  initial begin
    tb.flipper = 1;
    forever begin
      @(tb.flip_posted or tb.dump_posted);
      if (tb.flip_done != tb.flip_posted) begin
        if (tb.flip_to_gain) flip_gain(tb.flip_bank, tb.flip_address, tb.flip_mask);
        else flip_zone(tb.flip_bank, tb.flip_address, tb.flip_mask[33:0]);
        tb.flip_done = tb.flip_posted;
      end
      if (tb.dump_done != tb.dump_posted) begin
        for (int z = 0; z < 2048; z++) begin
          bit [63:0] word;
          word = gain_word(gain_bank(z), gain_address(z));
          tb.macro_zone[z] = zone_word(zone_bank(z), zone_address(z));
          tb.macro_slot[z] = word[16 * (z % 4) +: 16];
        end
        tb.dump_done = tb.dump_posted;
      end
    end
  end

  // the start state, before any reset has acted
  initial begin
    int bad;
    #1;
    bad = 0;
    for (int z = 0; z < 2048; z++)
      if (!zone_good(zone_word(zone_bank(z), zone_address(z)))) bad++;
    tb.start_bad_words = bad;
    $display("start state: %0d of 2048 zone words with bad parity", bad);
  end

  // every write of the macros

  for (genvar b = 0; b < 8; b++) begin : g_zone_writes
    always @(posedge `LPL_ZONE_MACRO(b).clk)
      if (`LPL_ZONE_MACRO(b).ce_in === 1'b1 && `LPL_ZONE_MACRO(b).we_in === 1'b1)
        tb.macro_write(0, b, `LPL_ZONE_MACRO(b).addr_in, {30'b0, `LPL_ZONE_MACRO(b).wd_in});
  end

  for (genvar b = 0; b < 2; b++) begin : g_gain_writes
    always @(posedge `LPL_GAIN_MACRO(b).clk)
      if (`LPL_GAIN_MACRO(b).ce_in === 1'b1 && `LPL_GAIN_MACRO(b).we_in === 1'b1)
        tb.macro_write(1, b, `LPL_GAIN_MACRO(b).addr_in, `LPL_GAIN_MACRO(b).wd_in);
  end

  `undef LPL_ZONE_MACRO
  `undef LPL_GAIN_MACRO

endmodule
