==================================================================
 run24: ``make signoff`` from a fresh clone, release 1.1.1
==================================================================

run24 is one uninterrupted ``make signoff THREADS=12``, started at 15:25 UTC
at the beginning of a session, in a fresh clone beside the project's folder
whose ``build/`` was linked to an empty folder under /var/cache. It rebuilt
release 1.0.3 from synthesis to its final stage, ran the ECO stage of release
1.1, signed off both configurations, ran ``--release`` on the ECO's
configuration, and wrote and checked the release 1.1.1 timing models and
every other view on both routed netlists, with the own checks beside them.

The clone was made at ``9e56554``. At 16:38, while the flow was in detailed
routing, it was fast-forwarded to ``3192d47``, which changes only
``flow/timing_model.tcl``, ``flow/model_check.tcl``,
``flow/views_model_sdc.tcl`` and four documents: the shift model now carries
``rst_n`` and ``apb_presetn`` (design review, T7). No stage before the views
reads those files, and the first views session started after 18:40, so every
view and check of this run comes from ``3192d47`` and every stage before them
from files that are the same at both commits. The make rules redo a stage
when its inputs' content changes, and the databases below equal run22's.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Result
   * - start
     - 15:25
     -
   * - release 1.0.3, synthesis to the final stage
     - 17:50 (2 h 25 min)
     - all 19 databases of ``build/flow``, the scan and final netlists and
       the DEF byte-identical to run22's; the GDS differs in 864 bytes, all
       in the date fields of its library and structure records
   * - ECO stage (``make eco-change``)
     - 18:09 (19 min)
     - ``7_change.odb``, ``6_changed.odb``, ``6_hold.odb``,
       ``6_final.odb``, the ECO's DEF and netlist byte-identical to run22's;
       the GDS differs in 870 bytes, all in the same date fields
   * - release 1.0.3's sign-off run (``--record``)
     - 18:40
     - ``SIGNOFF PASS isar_sbuf: 28 passed``
   * - release 1.0.3's views, views-check, own checks
     - 19:53
     - release lane: 2 passed, 0 failed; views-check 18 checks; own checks 10 of 10
   * - the ECO's sign-off run (``--record``)
     - 19:07
     - ``SIGNOFF PASS isar_sbuf-eco: 29 passed``
   * - the ECO's views, views-check, own checks
     - 20:21
     - 3 passed, 0 failed; views-check 18 checks; own checks 10 of 10
   * - the ECO's ``--release`` run, beside its views and own checks
     - 20:02
     - ``SIGNOFF PASS isar_sbuf-eco: 30 passed``
   * - ``make signoff`` ends
     - 20:21 (4 h 56 min)
     - ``release lane exit 0, ECO lane exit 0``, exit 0

Models
======

Each model is a pair of Liberty files for one mode and corner, ``_max`` with
the latest arcs and ``_min`` with the earliest: func (which serves mbist too),
shift and capture at SS and FF, twelve files a release, each written in an
OpenROAD session of its own with one corner loaded.

=================  ==========================================================
Table              Index
=================  ==========================================================
input checks       clock pin and data pin transition, 5, 10, 20, 40, 80, 160
                   and 320 ps each
clock-to-output    clock pin transition as above, load 1.44, 2.88, 5.76, 11.52,
                   23.04, 34.56 and 46.08 fF
combinational      input transition and load as above (shift only: ``rst_n``
                   to 752 outputs, ``apb_presetn`` to 34)
clock tree paths   clock pin transition as above
=================  ==========================================================

The shift sessions took 8 to 12 minutes on 4 threads, the others 4 to 8. The
shift models are byte-identical to the ones written from run22's databases
while ``3192d47`` was prepared; the func and capture models differ from
run23's in the last printed digit (0.001 ps) of a few entries.

Model checks
============

Each check times the slice with its ports as the chip's pins, once as the
routed netlist with its SPEF and once as the model, with the block's derates
on both sides, at eleven points: 5, 120 and 320 ps edges at the clock pins
against the same at every other input with 1.44, 17.28 and 46.08 fF on every
output, and ``BUFx2`` or ``BUFx6f`` drivers with a ``BUFx12f`` on the clocks
and 10 fF. Release 1.0.3:

==========  =======  ====================================  =========================================  ======
Mode        Figures  Largest optimistic (ps)               Largest pessimistic (ps)                   Beyond
                                                                                                      5 ps
==========  =======  ====================================  =========================================  ======
func SS     68,618   2.5, ``apb_pwrite`` hold, ``BUFx6f``  7.9, ``apb_presetn`` removal, ``BUFx2``      10
func FF     68,618   2.1, ``apb_pwrite`` hold, ``BUFx6f``  7.6, ``apb_pwrite`` setup, ``BUFx2``         2
mbist SS    68,618   2.5, as func                          7.9, as func                               10
mbist FF    68,618   2.1, as func                          7.6, as func                               2
shift SS    104,104  2.5, as func                          8.0, ``apb_presetn`` hold at ``clk``,      150
                                                           ``BUFx2``
shift FF    104,104  2.1, as func                          7.6, as func                               2
capture SS  68,552   2.5, as func                          7.8, ``apb_pwrite`` hold, ``BUFx2``        9
capture FF  68,552   2.1, as func                          7.6, as func                               2
==========  =======  ====================================  =========================================  ======

Every figure beyond 5 ps is pessimistic and sits at a driver point. In shift
at SS, 128 of the 150 are ``apb_prdata`` earliest arrivals, which there come
from ``apb_presetn`` through the reset bypass,
behind its long port wire (6.0 to 7.8 ps pessimistic). shift's 104,104 figures include 34,584 arrivals
from ``rst_n`` and ``apb_presetn`` at the outputs that they reach.

Release 1.1 gave the same figures in every mode and corner: the same largest
differences at the same ports and points, and the same counts beyond 5 ps.

Two slices and the failing cases
================================

The two-slice case (``flow/model_chain_check.tcl``, in sta, the block's OCV
on both sides) gave the same slack within 0.352 ps in setup at SS and 0.29 ps
in hold at FF on all 16 chains of release 1.0.3 (chain 0 hold at FF:
240.236 ps flat, 239.990 ps on the models). Release 1.1 gave the same bounds, 0.352 ps
and 0.29 ps.

The writer's functional models (latest arcs only, functional mode only)
failed the model check in func and shift at both corners, naming
``out_err[7]``'s earliest arcs (at SS 522.8 ps in the block against 753.5 ps
on the model, optimistic by 230.7 ps) and ``scan_in[0]`` and ``scan_en``,
which have no arcs in them; they failed the chain check on every chain at
both corners. ``make views-check`` ran 18 checks without an error or a
warning. The same failing case shows the new combinational figures are
checked: on the writer's model the 33,088 arrivals from ``rst_n`` in shift at
SS are listed as present in the block only.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS isar_sbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS isar_sbuf-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The third line is the ``--release`` run on the ECO's configuration.
``runs/signoff.csv`` was written again by both recorded runs and is identical
to the committed file, so every recorded figure of run22 (and run21) repeats;
run22's record gives the slack table.

Not run or not checked
======================

* The pass took 4 h 56 min, 38 min more than run22: the views lanes now write
  twelve models and run eight model checks, a two-slice check and two failing
  cases per release.
* The clone was fast-forwarded once during the run, as described above,
  rather than cloned at ``3192d47``. The stages before the views read no file
  that the fast-forward changed.
* The models repeat run23's to the last printed digit except for a few
  entries 0.001 ps apart. run24's sessions had 4 threads and run23's 3; the
  cause was not traced.
* Loads under 1.44 fF and edges over a pin's maximum transition, where the
  timer extrapolates; two model pairs in one session (design review, T2) and
  drivers weaker than ``BUFx2`` (T4) have no check. TT is not modelled.
* The ``--release`` run on release 1.0.3's configuration was not part of this
  pass; run19 ran it at the same design (29 passed).
* The layout pictures of run19 and run21 (``runs/run19_final.png``,
  ``runs/run21_eco_final.png``) stand for this build, whose databases and
  DEFs are byte-identical to run22's.
