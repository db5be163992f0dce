Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty unless the record says otherwise. Each record
holds the reports' lines, the diagnosis and what followed.

=================== ========== ================== ========== ========== ======= ======== ===== ===========
run                 commit     stage reached      WNS (ps)   TNS (ns)   hold    overflow DRC   cell area
                                                                        (ps)                   (um2)
=================== ========== ================== ========== ========== ======= ======== ===== ===========
first_synthesis     33ac2f5    synthesis, 8 and   -12 / -15  --         --      --       --    30,663 /
                               4 lanes            (estimate)                                   28,376 with
                                                                                               SRAMs
trial placement     7b1410c    global placement,  -407       -83.0      --      --       --    11,244
                               305 x 128 um       no repair
place3              7a0526c    placement,         +38.6      0          -91.8   --       --    11,371
                               339 x 136 um                             (ideal)
run 5 (so_full)     7a0526c    GDS, whole         +25.7      0          +12.9   all free 282   11,993
                               sign-off
run 6               7a0526c    GDS, sign-off      +36.1      0          +10.8   all free 0     12,140
                               less function
freeze run 2        323824a    GDS, whole         +45.3      0          +8.0    all free 0     11,907
                               sign-off
freeze run 3        see record GDS, whole         +21.4      0          +10.0   all free 0     12,044
                               sign-off
freeze run 4        d94dc77    GDS, whole         +33.4      0          +13.5   all free 0     11,994
                               sign-off: PASS
run 5, new outline  a1b0331    GDS, whole         +36.6      0          +7.6    all free 0     11,995
                               sign-off: VSS
                               drop 25.6%
run 6, new outline  301367e    GDS, whole         +32.1      0          +10.2   all free 0     12,162
                               sign-off: PASS
release, base       e1037a9    GDS, release       +32.1      0          +10.2   all free 0     12,162
                               sign-off: PASS
release, reduced    e1037a9    GDS, release       +32.1      0          +10.3   all free 0     12,162
                               sign-off: PASS
ECO 1 trial, base   see record ECO stage, sign-   +32.0      0          +0.6    all free --    12,171
                               off of logic,
                               timing, layout
ECO 1, base         fb29219    ECO stage, whole   +32.1      0          +9.9    all free 0     12,171
                               sign-off: PASS
ECO 1, reduced      fb29219    ECO stage, whole   +32.1      0          +10.0   all free 0     12,171
                               sign-off: PASS
release 1.1, base   957b3db    GDS, release       +32.1      0          +10.2   all free 0     12,162
                               sign-off: PASS
release 1.1,        957b3db    GDS, release       +32.1      0          +10.3   all free 0     12,162
reduced                        sign-off: PASS
release 1.1, ECO    957b3db    GDS, release       +32.1      0          +9.9    all free 0     12,171
base                           sign-off: PASS
release 1.1, ECO    957b3db    GDS, release       +32.1      0          +10.0   all free 0     12,171
reduced                        sign-off: PASS
2.0 run A, SRAM     11aa174    GDS, whole         +22.2      0          +12.2   --       0     12,282
gating                         sign-off: slew
                               at 13 SE pins
2.0 run B, register 8408db2    GDS, whole         +25.8      0          +5.8    139 GR   0     12,507
gating                         sign-off: PASS but
                               for the record
2.0 run B again     04e9c95    GDS, whole         +25.8      0          +5.8    139 GR   0     12,507
                               sign-off: PASS
2.0 run C, SRAM     1261c15    GDS, whole         +36.5      0          +8.6    90 GR    0     12,342
clocks balanced                sign-off: PASS
2.0 run C, reduced  1261c15    revision, whole    +36.5      0          +8.6    --       0     12,342
                               sign-off: PASS
release 2.0, base   05da2f0    GDS, release       +36.5      0          +8.6    90 GR    0     12,342
                               sign-off: PASS
release 2.0,        05da2f0    GDS, release       +36.5      0          +8.6    --       0     12,342
reduced                        sign-off: PASS
2.0 at 833 ps       see record sign-off of timing -130.5     -67.6      +8.6    --       --    12,342
                               at 833 ps
3.0 m833            see record GDS, flow at       -24.3      --         --      --       --    --
                               833 ps, 2.0 RTL    (flow)
3.0 a1              see record GDS, sign-off of   -8.6       --         +1.2    --       --    --
                               timing
3.0 a2              see record global route       -6.6       --         --      --       --    --
                                                  (flow)
3.0 a4              see record GDS, sign-off of   +13.4      0          +8.8    --       --    --
                               timing
3.0 a5              see record GDS, sign-off of   +15.4      0          +8.2    --       --    --
                               timing
3.0 a6              see record global route       +4.8       --         -12.2   --       --    --
                                                  (flow)
3.0 base4           see record GDS, whole         +9.0       0          +10.6   --       0     --
                               sign-off: port
                               skew at 833 ps
3.0 b5              77574da    GDS, whole         +174.1 /   0          +3.1    143 GR   0     12,403
                               sign-off: PASS at  +7.1
                               both grades
3.0 b5, reduced     77574da    revision, whole    +173.6 /   0          +3.1    --       0     12,403
                               sign-off: PASS at  +6.6
                               both grades
3.0 b6              see record global route       -13.9      --         --      --       --    --
                                                  (flow)
release 3.0, base   9fd10de    GDS, release       +174.1 /   0          +3.1    143 GR   0     12,403
                               sign-off: PASS at  +7.1
                               both grades
release 3.0,        9fd10de    revision, release  +173.6 /   0          +3.1    --       0     12,403
reduced                        sign-off: PASS at  +6.6
                               both grades
3.1 base, spares    see record GDS, whole         +170.3 /   0          +5.9    213 GR   0     12,563
                               sign-off: PASS at  +3.3
                               both grades
3.1 reduced         see record revision, whole    +171.5 /   0          +5.9    --       0     12,563
                               sign-off: PASS at  +4.5
                               both grades
ECO 2, base         0093586    metal-only ECO,    +171.3 /   0          +5.9    --       0     12,563
                               whole sign-off:    +4.3
                               PASS at both
                               grades
ECO 2, reduced      0093586    metal-only ECO,    +170.9 /   0          +7.1    --       0     12,563
                               whole sign-off:    +3.9
                               PASS at both
                               grades
release 3.1, base   3f01541    GDS, release       +170.3 /   0          +5.9    213 GR   0     12,563
                               sign-off: PASS at  +3.3
                               both grades
release 3.1,        3f01541    revision, release  +171.5 /   0          +5.9    --       0     12,563
reduced                        sign-off: PASS at  +4.5
                               both grades
release 3.1, ECO 2  3f01541    metal-only ECO,    +171.3 /   0          +5.9    --       0     12,563
on the base                    release sign-off:  +4.3
                               PASS at both
                               grades
release 3.1, ECO 2  3f01541    metal-only ECO,    +170.9 /   0          +7.1    --       0     12,563
on the reduced                 release sign-off:  +3.9
                               PASS at both
                               grades
csi8 trial 1        see record clock tree, no     +15.5      0          +15.0   --       --    14,773
                    (base      lane plan
                    scripts)
csi8 trial 3        see record clock tree,        -119.3     -11.6      +1.2    --       --    14,266
                               lane regions
csi8 trial 6        see record global route,      +26.1      0          +4.4    all free --    14,400
                               346.8 x 138.7 um                                                (tree)
csi8 trial 7        fd2982f    GDS, whole         +12.3      0          -1.3    all free 0     14,596
                               sign-off: FAIL
                               (hold, record)
csi8 first pass     017db75    GDS, whole         +16.4      0          +3.8    all free 0     14,587
(trial 8)                      sign-off: PASS
mended RTL, base    600181c    GDS, whole         +166.7 /   0          +1.5    217 GR   0     12,654
                               sign-off: FAIL at  -0.3
                               1.2 GHz (setup)
mended RTL, base,   25a14b0    GDS, whole         +171.6 /   0          +1.5    217 GR   0     12,654
route repair                   sign-off: PASS at  +4.6
                               both grades
mended RTL,         25a14b0    revision, whole    +171.2 /   0          +1.3    --       0     12,654
reduced                        sign-off: PASS at  +4.2
                               both grades
csi8, mended RTL    25a14b0    GDS, whole         +23.1      0          +3.5    --       0     14,710
                               sign-off: PASS;
                               lane plan check
                               FAIL
csi8, lanes kept    deaba2b    GDS, whole         +25.8      0          +4.9    822 GR   0     14,594
in the band                    sign-off: PASS
=================== ========== ================== ========== ========== ======= ======== ===== ===========

Slack is sign-off's own figure from the extracted layout where the stage reached
GDS (worst over modes and corners for hold), and the flow's where it did not.
For the 2.0 runs the overflow column gives the global router's final overflow
in tracks ("GR"), which detailed routing cleared with no violation; run A's
was not kept. The 3.0 rows give WNS at 833 ps, and at 1.0 GHz and 1.2 GHz
where two figures stand.

The records:

* ``first_synthesis.rst``: the lane count from the first synthesis
* ``outline_and_placement.rst``: the outline at the real size and placement repair
* ``first_route.rst``: clock tree, routing and the first timing sign-off
* ``gatesim_placed.rst``: gate simulation of the trial netlists
* ``mutants.rst``: surviving mutants and the tests added for them
* ``freeze_signoff.rst``: the whole sign-off runs at the frozen outline
* ``base_relayout.rst``: the base at the outlines fixed again for the reduced revision
* ``release.rst``: release 1.0 of both revisions
* ``eco1.rst``: ECO 1, the commit caught by a core reset, on both revisions
* ``release_1_1.rst``: release 1.1 of all four configurations
* ``power_1_1.rst``: release 1.1's power by unit and group, which set the changes of release 2.0
* ``power_2_0.rst``: release 2.0's power recovery, runs A to C
* ``release_2_0.rst``: release 2.0 of both revisions
* ``speed_grade_3_0.rst``: release 3.0's 1.2 GHz grade, the measurement of 2.0 at 833 ps and the trials
* ``release_3_0.rst``: release 3.0 of both revisions at both grades
* ``spares_3_1.rst``: release 3.1's base and reduced revision with the spare cell fabric
* ``eco2.rst``: ECO 2, STATUS busy, as a metal-only change on both 3.1 layouts
* ``release_3_1.rst``: release 3.1 of all eight configurations, ECO 2 included
* ``csi8_floorplan.rst``: csi8's first synthesis, floorplan trials and outline
* ``csi8_first_pass.rst``: csi8's first full pass, its sign-off run and own checks
* ``register_port.rst``: the register-port mend, busy in rtl/, the route stage's repair and the layouts of the mended RTL
* ``signoff.csv``: the sign-off command's record of each level
