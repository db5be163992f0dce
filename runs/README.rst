Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty unless the record says otherwise. Each record
holds the reports' lines, the diagnosis and what followed.

=================== ========== ================== ========== ========== ====== ======== ===== ===========
run                 commit     stage reached      WNS (ps)   TNS (ns)   hold   overflow DRC   cell area
=================== ========== ================== ========== ========== ====== ======== ===== ===========
first_synthesis     33ac2f5    synthesis, 8 and   -12 / -15  --         --     --       --    30,663 /
                               4 lanes            (estimate)                                  28,376 um2
                                                                                              (with SRAMs)
=================== ========== ================== ========== ========== ====== ======== ===== ===========
