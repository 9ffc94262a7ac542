.. ==========================================================================
.. r19_repair_parasitics_and_handoff.rst: repair parasitics, hand-off SDC
.. ==========================================================================

r19: Parasitics of the Repair Stage and Stand-alone Hand-off Constraints
========================================================================

The 1.0 layout was rebuilt at 8 threads on ``6be36c9`` and again after each
change below. No sign-off command was run. The ECO targets were run on a
stand-in for ``build/rcd_eco`` made of copies of the 1.0 files (database,
final DEF, GDS and netlist, synthesized netlist and sources), because the
1.1 layout did not exist yet.

1. Parasitics of the repair stage
---------------------------------

The stage ``7_eco`` timed and repaired on ``6_route.spef``, the router's own
extraction, which reads about 10% more wire capacitance than the OpenROAD
extraction that sign-off and the views use. The ``eco`` target now writes a
DEF of ``6_route`` and extracts it with OpenROAD (``flow/extract.tcl``, which
the views also use), keyed on the database, and ``eco.tcl`` reads that SPEF.
Without a change the stage passes the same SPEF on as ``7_eco.spef``. The
stage's worst slacks before repair on each extraction are given below
(RCX is OpenROAD's).

=====  ======  ==================  =================  =================  ================
Mode   Corner  Setup, router (ps)  Setup, RCX (ps)    Hold, router (ps)  Hold, RCX (ps)
=====  ======  ==================  =================  =================  ================
func   SS      57.1                66.1               13.7               18.1
func   FF      343.4               342.1              10.3               11.6
shift  SS      6333.2              6339.8             13.7               18.1
shift  FF      6639.5              6641.6             10.3               11.6
=====  ======  ==================  =================  =================  ================

Sign-off of the same layout in r17 gave 66.2 ps setup and 18.0 ps hold at
SS and 11.6 ps hold at FF in the functional mode, so the stage now sees
sign-off's figures. At the worst endpoint hold is 4.4 ps better on OpenROAD's
extraction, not worse, and the cause was not traced. The repair changed
nothing on either extraction (``eco: no change``), and the layout is the
same, as the hashes below show.
The GDS hashes differ between any two builds, because the merge writes the
time into the library and cell records, so the GDS is also compared with
those dates set to zero.

=========================  ==================  ==================
File (sha256, first 16)    Before              After
=========================  ==================  ==================
``7_eco.odb``              c15fbfe4f1778b30    c15fbfe4f1778b30
``final/rcd.def``          9e56d03c7198247f    9e56d03c7198247f
``final/rcd.gds``          274182e4b22803d5    eb4d300e07abe25e
GDS without dates          323ace81e80c628f    323ace81e80c628f
=========================  ==================  ==================

The extracted SPEF of ``6_route`` equals the views' SPEF of the final DEF
apart from the date line. Stage balance now runs on OpenROAD's extraction
as well: slowest stage 926.2 ps and spread 32.6 ps, against 936.6 ps and
35.3 ps on the router's in r17.

2. Hand-off constraints
-----------------------

The views held copies of the project's constraint files, which source the
sign-off command's budget helper. ``make views`` now writes one file for
each mode and corner in plain SDC, with each budget given as the clock and
the register pin that the helper picks in a session set up as sign-off's
(Integration notes, section 7.3). The pins are those of the sign-off
timing's own constraints at SS and at FF. ``make check-views-sdc`` read each
file alone in OpenSTA with no error or warning, and every port's worst setup
and hold slack equalled that of the project's constraints to 0.0000 ps. The
worst port slacks of the functional mode are given below.

======  =====================  ==========  =========
Corner  Interface              Setup (ps)  Hold (ps)
======  =====================  ==========  =========
SS      ADC and rst_n          385.22      76.74
SS      phase_code             255.08      177.77
SS      nrz_*                  193.75      201.03
SS      s_axi_* and axi_rst_n  841.27      17.96
SS      scan_*                 442.03      61.68
FF      ADC and rst_n          534.60      26.08
FF      phase_code             458.88      80.90
FF      nrz_*                  363.54      94.71
FF      s_axi_* and axi_rst_n  979.15      11.67
FF      scan_*                 562.60      18.96
======  =====================  ==========  =========

The check failed as it should on two damaged copies of the files:

.. code-block:: text

   FAIL: func ff nrz_valid setup: project 363.54 ps, hand-off 353.54 ps
   Error 130: rcd_shift_ss.sdc line 48, pin  not found.

The first is the ``nrz_*`` output budget at FF raised from 590 to 600 ps,
the second a reference pin renamed to one that does not exist.

3. Views and checks of the ECO layout
-------------------------------------

On the stand-in, ``make eco-views``, ``eco-check-views-sdc``, ``eco-checks``
and ``eco-compare-lef`` passed with the figures of the 1.0 layout: 8 chains
of 406 to 500 flops shifted, no unknown control output after either reset,
no register above 16 sinks, a stage spread of 32.6 ps, no SLVT cells, and
the floorplan and scan targets met (placed utilization 66.12% without fill
on the final DEF). The abstract comparison failed as it should on a copy
with one pin moved by 72 nm and one ``VDD`` strap removed. The ``make -n``
output of every 1.0 view and check target is the same before and after the
ECO targets were added.

``make eco-compare-views`` was not seen to pass, because no sign-off of the
ECO layout exists. It stops on the missing ``build/signoff/rcd_eco`` report.
The new flops of the 1.1 change in the scan chains, and the patched
sources in the reset runs, are checked only when the real change is in
``build/rcd_eco``.
