// Frame CRC-32 for the benches

`timescale 1ns / 1ps

package ssa_tb_crc_pkg;

  // fold one 64-bit word, least significant byte and bit first
  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ word[i];
      crc = crc >> 1;
      if (feedback) crc = crc ^ 32'hEDB8_8320;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_words(const ref logic [63:0] words[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (words[i]) crc = crc32_step(crc, words[i]);
    return ~crc;
  endfunction

  // known answers from the IEEE 802.3 CRC of the same bytes
  function automatic bit crc32_self_test();
    logic [63:0] words[$];
    words.push_back(64'h3837_3635_3433_3231);
    if (crc32_words(words) !== 32'h9AE0_DAAF) return 0;
    words = '{64'h0123_4567_89AB_CDEF, 64'hFEDC_BA98_7654_3210, 64'h0};
    return crc32_words(words) === 32'h6887_A95C;
  endfunction

endpackage
