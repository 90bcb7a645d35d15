# Typed from the grade's interface document, section "Reset values of release 2.2": register, 2.0 and 2.1 word, 2.2 word
set timing_reset_words {
  {TIMING0 0x3022_0F0F 0x3928_1212}
  {TIMING1 0x0402_1004 0x0402_1305}
  {TIMING2 0x270C_1510 0x2E0F_1913}
  {TIMING3 0x1148_0608 0x1455_080A}
  {TIMING4 0x2006_00E0 0x2608_0107}
  {TIMING5 0x0000_0004 0x0000_0004}
}
