First synthesis
===============

Both levels were synthesized from commit b5e6982 at SS with the LVT cells and
the functional constraints, the bank flat with its nine register files, and
the top with the eight banks as black boxes. Registers keep their names and
polarity, so every enabled register costs a multiplexer and every ASAP7 flop,
which has only an inverted output, is followed by an inverter where polarity
matters.

=====================  ===============  ===============
Figure                 amu_bank         amu_top
=====================  ===============  ===============
Cells                  14,108           27,264
Flops                  4,897            7,040
Logic without buffers  9,148            20,216
Inverters              1,016            7,514
Clock gates            50               0
Area (um2)             4,964            3,976
Estimated WNS (ps)     +9               +9
=====================  ===============  ===============

The bank has 4,897 flops, as the plan counted, but only 14,108 cells against
the plan's 19,000, because the wait buffer and response queue need little
logic beside their registers. The wait buffer already has the largest allowed
size (W = 12), so the plan now carries the synthesized count instead of the
estimate, and nothing was padded. The bank's synthesized area gives a core of
about 10,150 um2 at 53%, close to the plan's 10,200 um2.

The top has 27,264 cells against the plan's 17,000 to 19,000. Of its 7,514
inverters, 6,799 follow a flop directly. Clock-gating the wide enabled
registers of the response buffers and port buffers was tried in a trial run
and gave 19,683 cells. It is not taken yet, and the top stays well inside the
specification's planned size of 34,000 cells.

A trial synthesis just before this one, whose bank used the ``rst_n`` pin
directly, showed in its raw report (before buffering) the reset net, with its
600 ps input budget, driving about 4,900 flops and the memory sweep 1.3 ns
late. The bank therefore registers its reset at the pin (a reset one cycle
longer, covered by the 160-cycle minimum), and the path starts from a register
with the whole cycle for its buffer tree. This run includes that change.

Not run at this stage: hold, and any timing through the bank boundary.
