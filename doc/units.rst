Unit interfaces
===============

These are the signals between the units of csi_top. Everything here is on
clk_core with the synchronous active-low reset ``rst_n`` from the core reset
synchronizer, unless the table says otherwise. Types are in ``csi_pkg``.

Conventions
-----------

* A pulse is high for one cycle. A level holds until the named event.
* ``*_valid``/``*_ready`` pairs transfer when both are high at an edge.
* SRAM wrappers give read data in the cycle after the read (one cycle latency).
  Each wrapper clocks its macro through a clock gate enabled by ``enable``, so
  between accesses the macro sees no clock edge and its output holds the last
  word read. The macro models drive unknown data after a clocked cycle without
  a read, which still occurs in reset and in scan shift, so a unit only uses
  read data in the cycle after its own read.
* Register banks with an enable may use csi_clock_gate. It takes ``enable``,
  ``rst_n`` and ``scan_en`` and keeps the clock running during reset. Its
  ``DRIVE`` parameter is 1 for registers and 3 in the SRAM wrappers, where the
  stronger cell (ICGx3) drives the macro's clock pin and the wire up to it.

RTL conventions
---------------

* SystemVerilog, one module per file, one statement per line, types from
  ``csi_pkg``.
* Every flop has the synchronous active-low reset ``rst_n``, so it maps to a scan
  flop. Only the reset synchronizers and the report port gate in csi_top
  (rpt_port_open) have an asynchronous reset. No latches.
* SRAMs, clock gates and synchronizers are used only through their wrappers
  (csi_sram_*, csi_clock_gate, csi_sync, csi_reset_sync).
* Every unit meets 833 ps (1.2 GHz) at the slow corner with scan flops, clock
  gates, 5% OCV and 30 ps of uncertainty. The pipeline stages are those of
  release 2.0, which was built for 1.0 GHz; no stage was added for 833 ps. A 16 x 16 multiplier takes two or three
  stages, a 40-bit add about one, and SRAM clock-to-data is about 240 ps.
* No system task or tool-specific ``ifdef`` outside assertions.

Front: capture, port selection and registers
--------------------------------------------

csi_capture to csi_chan_buf (write port):

=============== ===== ==============================================
signal          width meaning
=============== ===== ==============================================
wr_en           1     write beat
wr_half         1     channel-buffer half
wr_addr         11    beat index u P + p (bank = addr[10:8], row = addr[7:0])
wr_data         128   the beat as received
=============== ===== ==============================================

csi_mac_array to csi_chan_buf (read port):

=============== ===== ==============================================
rd_en           1     read
rd_half         1     half
rd_addr         11    beat index
rd_data         128   out, valid the cycle after rd_en
=============== ===== ==============================================

The control never lets capture and the array use the same half. If both ports
hit one bank in a cycle the write wins (a design error that an assertion
reports). Both ports are driven straight from registers in capture and in the
array, and must stay so. The channel buffer decodes its bank enables from them,
and each enable must reach its SRAM's clock gate one gate delay ahead of the
SRAM clock.

Front to csi_ctrl (job handoff):

=============== ===================== ======================================
signal          type                  meaning
=============== ===================== ======================================
job_valid       1, out of front       a captured, port-selected report
job_ready       1, out of csi_ctrl    the array takes it (array idle)
job_config      csi_config_t          the report's context
job_weights     csi_weights_t         the report's combiner weights
job_half        1                     channel-buffer half holding it
job_ports       csi_port_list_t       sel[k], k < 8 (entries past 2L unused)
job_offset      4                     chosen offset m
array_soon      1, out of csi_ctrl    the array will take a job within 32
                                      cycles (idle, or in the last delay of
                                      its last reprojection layer)
=============== ===================== ======================================

Capture writes the half that the last handed-over job did not use. It holds
est_ready low from a last beat until the job is handed over or the report is
dropped, and it holds the beat with index P N3 - 1 until ``array_soon``.

csi_regs to the units:

=============== ===================== ======================================
active_config   csi_config_t          active set
active_weights  csi_weights_t         active weights
configured      1                     configured flag
=============== ===================== ======================================

Events into csi_regs (pulses): ``frame_error`` and ``unconfigured`` from
capture, ``dropped`` from capture (a report dropped or discarded), ``sent`` from
csi_report_seq (a last word accepted).

Array: control, lanes, buffers and delay selection
--------------------------------------------------

csi_ctrl schedules the passes of csi_mac_array, owns csi_coef_buf,
csi_delay_sel, csi_dft_weight and csi_proj_buf's write port, and fills the array
and send contexts. Its internal signals are its own.

csi_ctrl to the back end (send context):

=============== ===================== ======================================
send_valid      1                     a send context is loaded; set when the
                                      report's reprojection starts, cleared
                                      by ``sent``
send_config     csi_config_t          context
send_offset     4                     m
send_starts     csi_starts_t          s[l]
send_offsets    csi_offsets_t         o[l][j]
layer_done      4                     bit l set once layer l's M words are in
                                      the projection buffer; cleared by sent
=============== ===================== ======================================

csi_proj_buf ports:

=============== ===== ==============================================
wr_en           1     write (from csi_ctrl), always granted
wr_addr         6     16 l + j
wr_data         256   port k at 32k+31:32k, I low, Q high
rd_en           1     read request (from csi_quant)
rd_addr         6     word
rd_grant        1     out, same cycle: rd_en and not wr_en
rd_data         256   out, valid the cycle after a granted read
=============== ===== ==============================================

Back: quantizer and sequencer
-----------------------------

csi_quant reads the projection buffer for layer l once ``layer_done[l]`` is
set, and hands fields to csi_report_seq:

=============== ===== ==============================================
field_valid     1     a field is offered
field_ready     1     the packer takes it
field_data      32    value, right-aligned
field_width     6     bits, 1 to 32
field_align     1     pad to a word boundary before this field
field_last      1     last field of the report
=============== ===== ==============================================

csi_report_seq packs fields from bit 0 upward, builds the header word itself
from the send context, marks rpt_first and rpt_last, and pulses ``sent`` when the
last word is accepted. Its two-entry skid buffer drives the rpt ports from
registers. The head's next word is chosen for both values of rpt_ready
beforehand, so rpt_ready is the last select in front of each head flop and
otherwise steers only the valid bits.

Clock gates and test inputs
---------------------------

Every unit with a clock gate, and every unit that holds an SRAM wrapper, has a
``scan_en`` input. In the RTL it comes straight from the block's port and
reaches nothing but the test enables of the gates.

=============== ======= ===== ===== ============================================
unit            scan_en gates SRAMs registers behind the unit's own gates
                since
=============== ======= ===== ===== ============================================
csi_capture     1.0     17    0     capture context, power sums of the 16
                                    port pairs
csi_regs        1.0     17    0     16 shadow weight registers, active set
csi_delay_sel   1.0     38    0     energy store, one entry per delay
csi_chan_buf    2.0     0     10
csi_coef_buf    2.0     5     4     mantissa word, block exponents of each
                                    layer
csi_proj_buf    2.0     0     1
csi_ctrl        2.0     6     0     array context, window start and offsets of
                                    each layer, send context
csi_mac_array   2.0     2     0     first-group and piece registers
csi_lane        2.0     3     0     two next words and the active words
csi_quant       2.0     1     0     key counts
csi_report_seq  2.0     2     0     pack and spare words
=============== ======= ===== ===== ============================================

Each gate's enable is the load condition of its registers, except in
csi_capture. There the context gate is enabled outside a report and its
handover, from registers only, and the context loads the active set at every
edge that it sees. csi_mac_array passes ``scan_en`` on to its lanes, and the
lanes' 12 gates are counted under csi_lane (3 in each of the 4 lanes).
csi_proj_buf also gained ``rst_n`` in release 2.0, for the gate of its SRAM.

The three SRAM wrappers have the same ports apart from their widths:

=============== ======= ====== ====== ==========================================
signal          256x128 256x32 64x256 meaning
=============== ======= ====== ====== ==========================================
clk             1       1      1      clk_core, before the wrapper's gate
rst_n           1       1      1      core reset, opens the gate while low
scan_en         1       1      1      test enable of the gate
enable          1       1      1      read or write, enables the gate and
                                      drives ce_in
write           1       1      1      write, with enable
addr            8       8      6      word
wdata           128     32     256    write data
rdata           128     32     256    out, valid the cycle after a read and
                                      held until the next access
=============== ======= ====== ====== ==========================================

Bench vectors
-------------

The testbench cases and the format of their ``stim.hex`` and ``expect.hex`` files
are described in ``tests/cases/README.rst``, next to the files, which the
reference model's generator writes (160-bit stimulus records with the opcode in
bits 159:152, 68-bit expected words with rpt_first in bit 65 and rpt_last in bit
64).
