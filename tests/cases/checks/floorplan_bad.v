module buyo_cfr (in_valid, scan_in);
  input in_valid;
  input scan_in;
  DFFHQNx1_ASAP7_75t_L \u_rf.word_0 (.D(in_valid));
  DFFHQNx1_ASAP7_75t_L \u_pkt.stage (.D(in_valid));
endmodule
