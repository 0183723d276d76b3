// SRAM activity counters
`timescale 1ns / 1ps
package activity_pkg;

  // line banks at 4 * channel + bank, then the FEC buffers at 16 + link
  localparam int MACRO_COUNT = 20;
  localparam int FEC_FIRST = 16;

  bit counting = 0;
  int probes [0:MACRO_COUNT-1] = '{default: 0};
  longint writes [0:MACRO_COUNT-1] = '{default: 0};
  longint reads [0:MACRO_COUNT-1] = '{default: 0};

  // digit after the first occurrence of a word in a path, or -1
  function automatic int digit_after(input string path, input string word);
    for (int i = 0; i + word.len() < path.len(); i++) begin
      if (path.substr(i, i + word.len() - 1) == word && path[i + word.len()] >= "0"
          && path[i + word.len()] <= "9")
        return path[i + word.len()] - "0";
    end
    return -1;
  endfunction

  // place a macro by its instance path, in RTL or in a netlist, or return -1
  function automatic int macro_index(input string path);
    int channel;
    int bank;
    int link;
    channel = digit_after(path, "chan");
    bank = digit_after(path, "bank");
    link = digit_after(path, "fec_buf");
    if (channel >= 0 && channel < 4 && bank >= 0 && bank < 4 && link < 0) return 4 * channel + bank;
    if (link >= 0 && link < 4 && channel < 0 && bank < 0) return FEC_FIRST + link;
    return -1;
  endfunction

  function automatic string macro_name(input int index);
    if (index < FEC_FIRST) return $sformatf("chan%0d_bank%0d", index / 4, index % 4);
    return $sformatf("fec_buf%0d", index - FEC_FIRST);
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < MACRO_COUNT; i++) begin
      writes[i] = 0;
      reads[i] = 0;
    end
  endfunction

endpackage
