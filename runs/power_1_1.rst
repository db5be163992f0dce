Release 1.1 power by unit and group
===================================

Before any change for release 2.0 we summed release 1.1's power at the
workload by unit and by group, to see where it goes. The figures come from
the release run of csi_eco1 (release 1.1 of the base, commit 957b3db, the
sign-off's ``power/instances.tsv``, TT, 1 GHz, workload 73,446 ns). The
reduced revision's release run gives the same total to 0.01 mW.

``scripts/power_table.py`` assigns each instance to a unit by its name, and
each cell that synthesis or the flow placed outside the hierarchy to the unit
that holds most of its loads. Groups follow the timer's: SRAMs, clock network
(buffers and clock gates), sequential and combinational cells. The SRAMs' fixed
power from the specification (3.0, 1.2 and 2.5 mW) is added to their Liberty
power, as the sign-off adds it. The script fails unless the groups equal the
run's own figures, and here they do to 0.01 mW. Leakage is a share of each
group, not a group of its own. Power in mW:

::

    ================== ========= ========= ========= ========= ========= =========
    Unit                SRAM clk  SRAM fix       seq      comb     clock     total
    ================== ========= ========= ========= ========= ========= =========
    capture                 0.00      0.00      0.60      0.19      0.01      0.79
    channel buffer         28.20     30.00      0.10      0.00      0.00     58.31
    port selector           0.00      0.00      0.40      0.01      0.00      0.42
    lane 0                  0.00      0.00      1.75      2.75      0.00      4.50
    lane 1                  0.00      0.00      1.70      2.10      0.00      3.80
    lane 2                  0.00      0.00      1.69      2.14      0.00      3.83
    lane 3                  0.00      0.00      1.73      2.06      0.00      3.78
    MAC array control       0.00      0.00      0.84      0.04      0.00      0.87
    DFT weights             0.00      0.00      0.13      0.40      0.00      0.53
    delay selector          0.00      0.00      0.92      0.07      0.01      1.00
    coefficient buffer     11.47      8.40      1.14      0.11      0.00     21.12
    projection buffer       2.82      2.50      0.00      0.00      0.00      5.32
    quantizer               0.00      0.00      0.82      0.03      0.00      0.85
    sequencer               0.00      0.00      0.31      0.00      0.00      0.31
    registers               0.00      0.00      0.21      0.02      0.01      0.24
    control                 0.00      0.00      1.75      0.02      0.00      1.77
    resets                  0.00      0.00      0.00      0.00      0.00      0.00
    clock tree              0.00      0.00      0.00      0.00      6.36      6.36
    ports                   0.00      0.00      0.00      0.23      0.00      0.23
    ================== ========= ========= ========= ========= ========= =========
    total                  42.50     40.90     14.10     10.16      6.39    114.05
    ================== ========= ========= ========= ========= ========= =========


"SRAM clk" is each SRAM instance's Liberty power: the clock pin's energy,
1.345 pJ on each edge and drawn whether ce_in is high or not, plus 0.129 mW of
leakage each (1.93 mW for the 15). Leakage over the whole block is 2.05 mW,
so the standard cells leak about 0.1 mW at TT.

What the table decided:

* The SRAM clock pins take 42.5 mW, 37% of the total, and the ten channel
  buffer banks 28.2 mW of it. The workload reads or writes at most one bank of
  each half in a cycle, so gating each SRAM's clock with its access enable
  recovers most of it. This comes first.
* The fixed SRAM power (40.9 mW) is the specification's and stays.
* Sequential power is 14.1 mW over 13,886 flops, about 1 uW each whatever
  they load. The per-register figures (same run) show wide registers whose Q
  pins toggle in under 1% of cycles: the lanes' word buffers (2,048 flops,
  2.3 mW), the coefficient exponents (760, 0.9 mW), the control's array and
  send contexts (about 1,300, 1.4 mW), and the array's first-group and piece
  registers (536, 0.6 mW). Gating them is the second change.
* The lanes' combinational logic (9 mW) is the multiply-accumulate itself, and
  the clock tree (6.4 mW) shrinks only where gates cut off leaves.
