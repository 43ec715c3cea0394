r01: first synthesis and placement
==================================

The first full synthesis of every unit at ``LANES = 4``, with all ten macros, on the approved technology, followed by a placement on the designed floorplan. RTL as in commit ``84be0ee`` less the packer and unpacker changes that it led to.

What the tools said
-------------------

Yosys, hierarchical, ``synth_stat.txt``::

    89121 2.38E+04 basilisk_prs
    29445  3960.38 prs_pack$basilisk_prs.u_pack
    14045 1.93E+03 prs_bank_arb$basilisk_prs.u_bank_arb
    12593 1.58E+03 prs_unpack$basilisk_prs.u_unpack
     9810 1.39E+03 prs_comp$basilisk_prs.u_comp
    Chip area for top module '\basilisk_prs': 23789.826700

Placement at the slow corner with ideal clocks::

    worst slack max 4.35

Diagnosis
---------

The block came out at 89,121 cells against the planned 50,000, and the packer alone at 29,445 against 7,000. Its seven-entry record FIFO of 547 bits existed only because the compressor had a fixed latency and could not stall, so every quad issued in the last seven cycles needed a place. The read select of that FIFO was most of the packer's logic.

The same build in the bench measured the 2:1 refill at 308 to 315 cycles against the goal of 300. The unpacker's 32-word buffer filled during runs of short records and held the R channel off, and a following run of raw records then waited for words.

Fix
---

- The compressor's stages stall behind clock gates whose enable is each stage's advance, so the packer's record FIFO shrank from seven entries to three.
- The unpacker got a six-beat queue in front of its word buffer that moves up to two beats a cycle into it.

Before and after
----------------

============================ ========== =========
figure                       r01        r02
============================ ========== =========
cells at synthesis           89,121     77,671
``prs_pack`` cells           29,445     13,696
``prs_unpack`` cells         12,593     16,859
standard-cell area (um2)     11,852     10,812
refill 2:1 (cycles)          308 to 315 291
============================ ========== =========

The refill figure of r01 comes from a whole-design run in a build folder, not from the committed bench, which did not yet pass.
