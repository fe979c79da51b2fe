Run 24: release 1.0's B0 layouts timed at 1.000 ns, by path class
==================================================================

Run 24 times the routed B0 layouts of release 1.0 against the constraints of the 1 GHz grade, before anything is
changed for that grade. The top is timed flat with its eight slices as netlists and parasitics, and the slice is
also timed alone against its own 1 GHz budgets. Nothing was rebuilt. The inputs are the B0 sign-off netlists and
sign-off's own extraction (``build/signoff/cavern_b0`` and ``build/signoff/rf_slice_b0``) of the release layouts,
which run 23 rebuilt byte for byte, and the 1 GHz constraints as commit ``2f41175`` holds them (sha256
``e7d8ce19`` for ``constraints/cavern_1ghz.sdc`` and ``1bc6c7a7`` for ``constraints/rf_slice_1ghz.sdc``).

At SS in ``func`` mode the flat setup is -75.2 ps with -10,001.2 ps of TNS on 246 endpoints, and every failing
endpoint is in the scheduler: 236 in the select loop and 10 at ``ready_q`` on paths from the input queue (9) and
from ``release_warp_q`` (1). Every other class passes, the nearest being the scan inputs (+21.7 ps) and ``wb_*``
(+22.6 ps). Hold passes everywhere, +12.4 ps at FF. The slice alone passes at SS (+43.5 ps) and in hold at FF
(+7.3 ps).

How it was timed
----------------

``scripts/path_classes.tcl`` reads the libraries of one corner, links the netlists and reads the parasitics as flat
timing does (``read_spef -path`` for each slice), counts the top's port budgets from the reference registers of the
top's own sign-off, reads the constraints after the tree and derates the macro by 10%. It then takes the worst path
of every endpoint, setup and hold, and puts it in a class by its startpoint and endpoint names. Run with
``LEVEL=rf_slice`` it times the slice's netlist alone on its own parasitics and picks the slice's reference register
from its mean arrival, as the slice's constraints do. The four runs were, with ``$(PNR_RUN)`` the place-and-route
command of ``tools/tools.mk``:

.. code-block:: text

   LEVEL=cavern MODE=func CORNER=ss TOP_SIGNOFF=build/signoff/cavern_b0 \
     SLICE_SIGNOFF=build/signoff/rf_slice_b0 SDC_FILE=constraints/cavern_1ghz.sdc \
     REPORT=build/probe_1ghz/flat_func_ss.rpt $(PNR_RUN) scripts/path_classes.tcl
   (the same with CORNER=ff and REPORT=build/probe_1ghz/flat_func_ff.rpt)

   LEVEL=rf_slice MODE=func CORNER=ss SLICE_SIGNOFF=build/signoff/rf_slice_b0 \
     SDC_FILE=constraints/rf_slice_1ghz.sdc \
     REPORT=build/probe_1ghz/slice_func_ss.rpt $(PNR_RUN) scripts/path_classes.tcl
   (the same with CORNER=ff and REPORT=build/probe_1ghz/slice_func_ff.rpt)

Each run takes 3 s (slice) to 24 s (flat) with four threads. Beside each report, a ``.tsv`` file lists every
endpoint with its class, check and slack. Each run reports setup and hold at its own corner, and the tables below
take setup from the SS runs and hold from the FF runs. The bound is 150 ps. The 10th percentile is the nearest-rank
value among the endpoints under the bound, and a path's cells are those between its launching and capturing
elements, buffers included.

To check the method, the same script was run with the release constraints (``constraints/cavern.sdc`` and
``constraints/rf_slice.sdc``, reports ``release_*.rpt``). Flat, it gives the release's flat timing of B0 exactly:
setup +35.8 ps and hold +23.9 ps at SS, setup +275.7 ps and hold +12.4 ps at FF, as ``make flat_timing_b0``.

A path's class is given by its first matching rule, and a path with either end on a macro is a macro path. Port
paths not named in the table and paths into a scan-in (``SI``) pin go to everything else before the register rules
are tried.

.. list-table::
   :header-rows: 1

   * - class
     - startpoint
     - endpoint
   * - macro pins
     - a macro's output
     - a macro's input
   * - input ports
     - ``wb_*``, ``dec_*``, ``sbr_*``, ``dsp_*``
     - anywhere
   * - output ports
     - anywhere
     - ``opd_*``, ``iss_*``, ``dec_ready``, ``dec_free``
   * - select loop
     - ``u_sched`` ``ready_q``, ``age_q``, ``buf_valid``, ``buf_hit``, warp buffers, ``tag_*``, ``lru_older``,
       ``busy_q``, ``seq_*``, ``stall_q``, ``hold*_q``
     - ``u_sched`` ``ready_q``, ``age_q``, ``buf_valid``, ``buf_hit``, ``tag_*``, ``lru_older``, ``busy_q``,
       ``seq_*``, ``ir_*``, ``dec_free``, ``counted``, ``issue_dst_valid``
   * - issue broadcast
     - ``u_sched.ir_*``
     - a slice register
   * - crossbar and operand registers
     - a slice register
     - ``u_operands.operand_data`` of a slice
   * - scheduler and spine head
     - a top register outside the ring
     - a top register outside the ring
   * - everything else
     - other ports, the ring, the resets
     - other ports and registers, scan-in pins

For the slice alone the classes are the macro pins, ``bnd_*`` inputs, ``wb_*`` inputs, ``opd_*`` outputs, register to
register, and the rest (scan, reset and status ports, and the scan-in pins).

Setup of the flat top at SS
---------------------------

.. list-table:: Flat, func, SS (``flat_func_ss.rpt``, ps)
   :header-rows: 1

   * - class
     - endpoints
     - under +150
     - failing
     - worst
     - 10th percentile
     - TNS
   * - select loop
     - 708
     - 579
     - 236
     - -75.2
     - -49.8
     - -9,623.9
   * - scheduler and spine head
     - 3,253
     - 108
     - 10
     - -59.2
     - +39.9
     - -377.2
   * - issue broadcast
     - 566
     - 3
     - 0
     - +139.1
     - +139.1
     - 0
   * - input ports
     - 2,356
     - 65
     - 0
     - +22.6
     - +34.7
     - 0
   * - output ports
     - 6,363
     - 5,456
     - 0
     - +60.3
     - +79.3
     - 0
   * - crossbar and operand registers
     - 6,144
     - 1,799
     - 0
     - +58.6
     - +70.3
     - 0
   * - macro pins
     - 21,504
     - 0
     - 0
     - +158.7 (all endpoints)
     -
     - 0
   * - everything else
     - 28,509
     - 45
     - 0
     - +21.7
     - +41.0
     - 0

.. list-table:: Flat, func, SS: endpoints under +150 ps by 25 ps bin (lower edge in ps)
   :header-rows: 1

   * - bin
     - select loop
     - scheduler
     - broadcast
     - inputs
     - outputs
     - operands
     - macros
     - else
   * - -100
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - -75
     - 55
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - -50
     - 146
     - 4
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - -25
     - 34
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 0
     - 64
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
     - 1
   * - 25
     - 69
     - 1
     - 0
     - 22
     - 0
     - 0
     - 0
     - 7
   * - 50
     - 74
     - 11
     - 0
     - 34
     - 355
     - 184
     - 0
     - 2
   * - 75
     - 62
     - 27
     - 0
     - 6
     - 1,410
     - 152
     - 0
     - 5
   * - 100
     - 51
     - 15
     - 0
     - 1
     - 2,058
     - 792
     - 0
     - 8
   * - 125
     - 23
     - 44
     - 3
     - 0
     - 1,633
     - 671
     - 0
     - 22

The worst three paths of each class, with their slack and cells:

.. code-block:: text

   select loop:
        -75.2  28  u_sched.ready_q[4]$_SDFF_PP0_/QN -> u_sched.buf_hit[15][0][2]$_DFF_P_/D
        -68.5  29  u_sched.ready_q[7]$_SDFF_PP0_/QN -> u_sched.buf_hit[12][2][2]$_DFF_P_/D
        -63.6  27  u_sched.age_q[3][4]$_DFFE_PP_/QN -> u_sched.buf_hit[14][1][2]$_DFF_P_/D
   scheduler and spine head:
        -59.2  23  u_queue.entry_op[0][0]$_DFFE_PP_/QN -> u_sched.ready_q[10]$_SDFF_PP0_/D
        -57.8  20  u_queue.entry_op[0][0]$_DFFE_PP_/QN -> u_sched.ready_q[12]$_SDFF_PP0_/D
        -56.7  21  u_queue.entry_op[0][0]$_DFFE_PP_/QN -> u_sched.ready_q[11]$_SDFF_PP0_/D
   issue broadcast:
        139.1  14  u_sched.ir_lat[5]$_SDFFE_PP0P_/QN -> u_slice7/u_control.latch_load_a[5]$_DFF_P_/D
        139.3  14  u_sched.ir_lat[5]$_SDFFE_PP0P_/QN -> u_slice3/u_control.latch_load_a[5]$_DFF_P_/D
        149.7  15  u_sched.ir_sel[9]$_DFFE_PP_/QN -> u_slice7/u_control.select_a[9]$_DFF_P_/D
   input ports:
         22.6   6  wb_warp[8] -> u_slice1/u_writeback.hit_q[1]$_DFF_P_/D
         22.9   6  wb_warp[40] -> u_slice5/u_writeback.hit_q[1]$_DFF_P_/D
         33.6   5  wb_warp[24] -> u_slice3/u_writeback.hit_q[1]$_DFF_P_/D
   output ports:
         60.3   7  u_slice3/u_operands.operand_data[317]$_DFFE_PP_/QN -> opd_data[2621]
         60.7   7  u_slice2/u_operands.operand_data[335]$_DFFE_PP_/QN -> opd_data[1871]
         61.6   7  u_slice6/u_operands.operand_data[584]$_DFFE_PP_/QN -> opd_data[5192]
   crossbar and operand registers:
         58.6   9  u_slice6/u_control.stall_b$_SDFF_PP0_/QN -> u_slice6/u_operands.operand_data[128]$_DFFE_PP_/D
         58.6   9  u_slice3/u_control.stall_b$_SDFF_PP0_/QN -> u_slice3/u_operands.operand_data[128]$_DFFE_PP_/D
         58.6   9  u_slice4/u_control.stall_b$_SDFF_PP0_/QN -> u_slice4/u_operands.operand_data[128]$_DFFE_PP_/D
   macro pins:
        158.7   9  u_slice3/u_writeback.hit_q[0]$_DFF_P_/QN -> u_slice3/g_bank[0].u_bank.u_low.u_macro/wmask_in[0]
        158.7   9  u_slice6/u_writeback.hit_q[0]$_DFF_P_/QN -> u_slice6/g_bank[0].u_bank.u_low.u_macro/wmask_in[0]
        158.7   9  u_slice4/u_writeback.hit_q[0]$_DFF_P_/QN -> u_slice4/g_bank[0].u_bank.u_low.u_macro/wmask_in[0]
   everything else:
         21.7  17  scan_in[16] -> scan_pipe_in[16]$_DFF_P_/D
         28.3  15  scan_in[17] -> scan_pipe_in[17]$_DFF_P_/D
         37.2   9  scan_in[18] -> scan_pipe_in[18]$_DFF_P_/D

Of the 246 failing endpoints, 192 are ``buf_hit`` registers, and the others are ``lru_older``, ``ir_rd_addr``,
``ir_lat``, ``tag_reg`` and ``ready_q``. Their worst paths start at ``ready_q`` (117), ``age_q`` (100), the warp
buffers (19), the queue's ``entry_op`` (9) and ``release_warp_q`` (1). The worst macro path is a write mask
(+158.7 ps). Where a macro's read is the worst path of an endpoint at SS (the reuse latches), it has at least
+553 ps. The macro has a typical view only, so these figures are estimates. At FF every class has at least +225 ps
of setup (``flat_func_ff.rpt``).

Hold of the flat top at FF
--------------------------

.. list-table:: Flat, func, FF (``flat_func_ff.rpt``, ps)
   :header-rows: 1

   * - class
     - failing
     - worst
     - worst path
   * - select loop
     - 0
     - +24.9
     - ``u_sched.age_q[6][15]`` to itself
   * - scheduler and spine head
     - 0
     - +21.7
     - ``u_sched.ir_op[1][71]`` to ``u_sched.pipe_op[0][1][71]``
   * - issue broadcast
     - 0
     - +49.4
     - ``u_sched.ir_lat[5]`` to ``u_slice4/u_control.latch_load_a[5]``
   * - input ports
     - 0
     - +18.4
     - ``dec_op[91]`` to ``u_queue.entry_op[1][91]``
   * - output ports
     - 0
     - +30.6
     - ``u_sched.pipe_op[2][0][42]`` to ``iss_op[42]``
   * - crossbar and operand registers
     - 0
     - +44.3
     - ``u_slice2/u_operands.operand_data[756]`` to itself
   * - macro pins
     - 0
     - +17.6
     - ``u_slice3/u_writeback.data_q[118]`` to a macro's ``wdata_in[54]``
   * - everything else
     - 0
     - +12.4
     - ``u_slice1/u_writeback.data_q[163]`` to the ``SI`` pin of ``data_q[35]``

The slice alone
---------------

.. list-table:: Slice alone, func, SS setup (``slice_func_ss.rpt``) and FF hold (``slice_func_ff.rpt``), ps
   :header-rows: 1

   * - class
     - endpoints
     - under +150
     - worst setup
     - 10th percentile
     - worst hold at FF
   * - ``bnd_*`` inputs
     - 81
     - 49
     - +119.0
     - +125.9
     - +8.5
   * - ``wb_*`` inputs
     - 286
     - 8
     - +58.7
     - +58.7
     - +7.3
   * - ``opd_*`` outputs
     - 768
     - 118
     - +84.3
     - +126.4
     - +37.0
   * - register to register
     - 895
     - 225
     - +58.6
     - +70.3
     - +29.8
   * - macro pins
     - 2,688
     - 0
     - +158.6 (all endpoints)
     -
     - +17.6
   * - scan, reset and status
     - 2,794
     - 8
     - +43.5
     - +43.5
     - +12.4

No slice endpoint fails. The worst paths are ``scan_out[0]`` from a reuse latch (+43.5 ps), the operand registers'
``stall_b`` term (+58.6 ps), ``wb_warp[0]`` into ``hit_q[1]`` (+58.7 ps) and ``bnd_rd_addr[3]`` into
``read_address[3]`` (+119.0 ps). The ``scan_out`` and ``stat_collision`` budgets leave the
slice 311 ps at both periods, so the slice's worst path reads +43.5 ps with either constraint file.

Against the slice alone, the flat paths of the same slice registers (``port_compare.py`` in the build folder, on
the two endpoint tables) read:

.. list-table:: Flat minus slice alone, func, SS setup, matched by slice register (ps)
   :header-rows: 1

   * - slice ports
     - pairs
     - mean
     - least
     - most
   * - ``bnd_*`` (from ``ir_*`` flat)
     - 566
     - +276.3
     - -17.7 (``u_slice7`` ``latch_load_a[5]``)
     - +533.5
   * - ``wb_*``
     - 2,288
     - -23.3
     - -49.8 (``u_slice0`` ``data_q[64]``)
     - -6.8
   * - ``opd_*``
     - 6,144
     - -47.9
     - -105.4 (``u_slice6`` ``operand_data[430]``)
     - +20.5

The slice's ``wb_*`` and ``opd_*`` budgets therefore do not bound the flat result. On the worst flat ``wb_*`` path
(+22.6 ps against +58.7 ps alone) the top takes 61.2 ps from the die pin through its port buffer and one hold buffer
in front of the slice pin, against the 45 ps that the slice's budget allows. The clock costs 24.9 ps more than in
the slice alone. The top's reference register launches at 430.8 ps (late) and the slice register captures at 376.5
ps (early), 54.3 ps apart, where the slice alone has 29.4 ps, and port paths get no reconvergence credit. On the
worst flat ``opd_*`` path (+60.3 ps against +164.8 ps alone) the top takes 173.7 ps from the slice's output buffer
to the die pin (its port buffer and four hold buffers) against the 50 ps allowed. The budgets in
``constraints/rf_slice_1ghz.sdc`` look wrong for these pins: 545 ps and 599 ps are about 50 ps and 105 ps short of
what the release layout of the top takes. The flat top still meets both at 1 GHz. In hold at FF the flat ``wb_*``
paths are 6.2 to 26.4 ps better than the slice alone.

The select loop
---------------

.. code-block:: text

   Threshold of the cells on the worst 50 select-loop setup paths

     vt     cell stages distinct cells
     SL     569   42.6%    172   32.1%
     L      619   46.4%    236   44.0%
     R      147   11.0%    128   23.9%

   Clock of the worst select-loop path, u_sched.ready_q[4]$_SDFF_PP0_/QN -> u_sched.buf_hit[15][0][2]$_DFF_P_/D (ps)

     launch latency, late        434.4 at u_sched.ready_q[4]$_SDFF_PP0_/CLK
     capture latency, early      373.2
     reconvergence credit         34.7
     skew against the path        26.4

     over the worst 50 paths        mean     least      most
     launch latency, late           432.5     430.7     434.7
     capture latency, early         372.8     358.9     377.3
     skew against the path           17.5      11.1      56.3

   Data path of the worst select-loop path (ps)

     clock to Q                   66.5
     cells                       919.7 in 28 cells, of which 69.2 in 2 buffers
     wires                        12.8

   == worst select-loop path without the 5% derates: slack -13.8 ps, with them -75.2 ps

Both clocks of the worst path share the trunk and the spine head's branch up to ``clock_head_local`` (281.9 ps late,
247.2 ps early, including one BUFx2 delay cell of 55.9 ps), and the reconvergence credit gives that difference back.
After it the launch branch to ``ready_q`` adds 152.5 ps through three buffers and the capture branch to ``buf_hit``
126.0 ps through four (``flat_func_ss.rpt``, section "setup, select loop").

Three further facts bear on useful skew (``launch_from_capture.tcl`` in the build folder, on the same inputs). The
246 failing endpoints have at least +38.5 ps of hold at FF (mean +63.9 ps). The paths that the 192 failing
``buf_hit`` registers launch fail too, worst -25.6 ps into ``lru_older[3][1][0]`` and -24.2 ps into
``ready_q[1]``. And ``ready_q`` launches the worst path while failing as an endpoint itself (-59.2 ps from the
queue).

What the paths say about the levers
-----------------------------------

Low-threshold cells. The worst 50 select-loop paths already run 42.6% of their cell stages in SLVT and 46.4% in LVT.
Only 147 stages (128 distinct cells) are RVT, so a change of threshold alone has little left to swap on this cone.

Sizing and placement around the age matrix. The worst path is 28 cells deep with 919.7 ps in cells and 12.8 ps in
wires, and the worst three have 27 to 29 cells. The loss is in logic depth and cell delay, not in wire length. The
failing endpoints are mostly ``buf_hit`` and their paths start at ``ready_q`` and ``age_q``.

Insertion delay and the derate window. With the 5% derates at 1.0 the worst path reads -13.8 ps, so 61.4 ps of its
75.2 ps comes from the derates. At 5% the 999 ps of data path account for about 48 ps of it and the clock branches
after the common point (about 280 ps together) for the rest, since the common part of the clock is given back. At
the ports there is no credit, so there the whole insertion delay opens the window.

Useful skew. Over the worst 50 paths the capture clock comes 17.5 ps before the launch clock on average, with the
derates and after the reconvergence credit. Hold leaves room at the failing registers, but the paths out of
``buf_hit`` and ``ready_q`` fail as well, so a later clock on them would move the failure around the loop rather
than remove it.

Not done, and weak points
-------------------------

- Only ``func`` mode was timed, at SS and FF. ``shift`` mode and TT were not run.
- The slice-alone figures come from the router's timer and not from the sign-off command. On the slice's worst
  release path (``scan_out[0]``) the two agree on the launch clock and the data path to 0.1 ps, but sign-off reads
  the capture clock with the launch side's buffer delays and a different reference register, and reports +70.2 ps
  where this script reports +43.5 ps (``release_slice_func_ss.rpt``). On that path sign-off read 26.7 ps more, and
  it may read the slice at 1 GHz better than this run does.
- An endpoint counts in the class of its worst path only. The operand registers fall in the crossbar class at SS
  and largely in the macro class at FF, where the macro's read is their worst path.
- The macro paths rest on the macro's typical view with a 10% derate.
- The reference registers of the flat run are those of the release's sign-off at 1.111 ns, read from its
  ``effective.sdc``.
- The slice's timing views (``rf_slice_ss.lib``, ``rf_slice_ff.lib``) were not used. Every figure comes from
  netlists and parasitics.
- With a missing input the script stops with exit status 1 and leaves no report or endpoint table, even where an
  older one stood (``missing_input.log`` and ``missing_input.status``, with ``SLICE_SIGNOFF=build/none``).
- No make target runs the script yet, and the run table has no row for this run.

The reports, endpoint tables and logs are in ``build/probe_1ghz``.
