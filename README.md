Huanuco-IPR
===========

Huanuco-IPR is the luma intra prediction and reconstruction block of one pipe
of a 4K60 VVC Main 10 decoder: matrix-based intra prediction (MIP), and the
regular planar, DC and angular predictor with intra sub-partitions (ISP),
followed by reconstruction, bit-exact to H.266 at 10 bits. It is one flat
ASAP7 block on `core_clk` at 1.0 GHz with six SRAM macros (four 256x64 weight
memories and two 256x128 above-line memories).

![layout](doc/layout.png)

STATUS_PLACEHOLDER
