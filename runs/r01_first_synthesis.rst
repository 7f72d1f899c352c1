Run 01: first synthesis and the context entry count
===================================================

The first synthesis of the whole RTL, with every unit and all eight SRAM
macros at full size, was run to count cells before the entry count was set.
It used the slow corner (ss, 1.60 V, 100 C), the functional constraints and
the synthesis script in ``tools/``, with every register kept.

At 16 entries the design came to 51,501 cells (50,857 logic cells, 14,632
flip-flops, 34 clock gates) and 629,250 um2 of cells, far above the
specification's estimate of about 38,000. The hit writer alone held about
22,700 cells, most of them in the eight write queues and the 512 occupancy
counters, and the context table about 6,700 (about 420 cells an entry).

The hit writer was then reworked (fixed queue slots with an age matrix, the
occupancy read taken off the queue's path), and the design was synthesized
again at three entry counts from the same RTL.

================  ========  ============  =========  ===============
CONTEXT_ENTRIES   Cells     Logic cells   Flops      Cell area um2
================  ========  ============  =========  ===============
12                46,510    46,145        14,623     595,266
16                47,474    47,173        15,625     617,869
32                55,183    54,766        19,629     722,931
================  ========  ============  =========  ===============

Each entry costs about 240 cells, so no count in the range of 12 to 32 comes
near 38,000. The sizing rule therefore gives 12, the floor below which the
specification's throughput falls. The ``workload`` run shows one track every
15.994 cycles at 12 entries, so the floor holds its rate.

A later change made the head selection an explicit one-hot choice (the
indexed read of a twelve-entry array left the netlist undefined past the
last entry). The design at 12 entries is now 45,972 cells, 45,683 of them
logic cells, with 591,984 um2 of cells. Equivalence between this netlist and
the RTL was proved in about one minute, with the SRAMs compared at their pins.

Open: the design is about 20% over the size estimate. The estimate is the
specification's, so the count is reported, not padded or cut.
