===================================================
 run23: timing models of release 1.1.1 on run22
===================================================

run23 writes and checks the new timing models (``flow/timing_model.tcl``,
``flow/model_check.tcl``, ``flow/model_chain_check.tcl``) on copies of
run22's ``build/`` for both releases: ``make views views-check`` on release
1.0.3 and ``make eco-views eco-views-check`` on release 1.1, with
``VIEWS_THREADS=3`` and two jobs each. No stage before the views ran. The
netlists, SPEF, LEF, DEF, GDS and flat SDC that the models are written from
are byte-identical to run22's (the SPEF but for their date line), and so are
the databases, which were copied and not rebuilt. The ``make signoff`` from a
fresh clone that release 1.1.1 asks for was not run in this session.

Models
======

Each model is a pair of Liberty files for one mode and corner, ``_max`` with
the latest arcs and ``_min`` with the earliest. Three models (func, which also
serves mbist, shift and capture) at SS and FF make twelve files a release.

=================  ==========================================================
Table              Index
=================  ==========================================================
input checks       clock pin and data pin transition, 5, 10, 20, 40, 80, 160
                   and 320 ps each
clock-to-output    clock pin transition as above, load 1.44, 2.88, 5.76, 11.52,
                   23.04, 34.56 and 46.08 fF
clock tree paths   clock pin transition as above
=================  ==========================================================

A session took 5 to 8 minutes on 3 threads (two timing passes of 49 points
each). func and mbist gave identical tables in a first trial, and capture and
shift differ from func on the reset arcs and ``in_ready``'s latest arcs
(749.2 ps in func against 577.3 ps in capture at SS), so mbist shares func's
model.

Model checks
============

Each check times the slice with its ports as the chip's pins, as the routed
netlist with its SPEF and as the model, with the block's derates on both
sides, at eleven points: 5, 120 and 320 ps edges at the clock pins against
the same at every other input with 1.44, 17.28 and 46.08 fF on every output,
and ``BUFx2`` or ``BUFx6f`` drivers with a ``BUFx12f`` on the clocks and
10 fF. 68,618 figures a mode and corner; latencies are compared without
derates. Both releases gave the same figures:

==========  ====================================  =====================================  ======
Mode        Largest optimistic (ps)               Largest pessimistic (ps)               Beyond
                                                                                         5 ps
==========  ====================================  =====================================  ======
func SS     2.5, ``apb_pwrite`` hold, ``BUFx6f``  7.9, ``apb_presetn`` removal, ``BUFx2``  10
func FF     2.1, ``apb_pwrite`` hold, ``BUFx6f``  7.6, ``apb_pwrite`` setup, ``BUFx2``     2
mbist SS    2.5, as func                          7.9, as func                           10
mbist FF    2.1, as func                          7.6, as func                           2
shift SS    2.5, ``apb_pwrite`` hold, ``BUFx6f``  7.8, ``apb_pwrite`` hold, ``BUFx2``      9
shift FF    2.1, as func                          7.6, as func                           2
capture SS  2.5, as shift                         7.8, as shift                          9
capture FF  2.1, as func                          7.6, as func                           2
==========  ====================================  =====================================  ======

Every figure beyond 5 ps is at the driver points on ``apb_pwrite`` or
``apb_presetn``, the two inputs with long port wires. At the ideal edges every
figure agreed within 5 ps.

The way there
=============

* With the whole net as the fast model's input capacitance, a ``BUFx2`` on
  ``apb_pwrite`` (17.7 fF of port wire) made hold 7.3 ps optimistic; with the
  loads' pins alone 65.9 ps pessimistic. Pins and 80% of the wire gave 7.8 ps
  pessimistic.
* ``tap_tck`` reaches the falling-edge TDO flop through an inverted branch,
  which the timer reports as rise to fall. The models and the check take the
  least and greatest latency to any sink for each edge at the pin.
* The review (design review, T1 to T6) showed the nominal check arcs
  optimistic under the chip's OCV by up to 56 ps, and input edges of 320 ps
  breaking the slew limit inside the slice. The checks now carry the block's
  derates, each input has its own maximum transition, and the check runs
  with derates on both sides.
* In shift the writer stopped on ``rst_n`` and ``apb_presetn``, which test
  mode takes through the reset nets to 752 and 34 outputs. The shift model
  holds them high, as the tester does. Sign-off times them free in shift,
  and those paths are not in the model.

Two slices and the failing cases
================================

``flow/model_chain_check.tcl`` (in sta) joins ``scan_out[k]`` of one slice
to ``scan_in[k]`` of another through a ``BUFx2`` with 20 ps edges. With
nominal models and no derates all 16 chains agreed within 0.34 ps in setup at
SS and 0.31 ps in hold at FF, and the writer's models failed every chain at
both corners (no arcs on ``scan_in``). Once the checks carried the block's
derates, the chain check without derates failed every chain (hold 15.6 to
18.7 ps pessimistic at FF), so it now applies the block's OCV on both sides,
like the model check. On release 1.0.3 it then passed, every chain within
0.3 ps at both corners (chain 0 hold at FF: 240.236 ps flat, 239.990 ps on
the models). On release 1.1 it passed as well, and the writer's models failed
it there on every chain at both corners, as its failing case requires
(``make build/eco/views/logs/check_chain_writer.log``).

The writer's functional models failed the model check in func and shift at
both corners, naming ``out_err[7]``'s earliest arcs and ``scan_in[0]`` and
``scan_en`` as expected.

Not checked
===========

* ``make signoff`` from a fresh clone with the new views (release 1.1.1), so
  the byte-identity of the databases rests on the copies.
* Loads under 1.44 fF and edges over a pin's maximum transition, where the
  timer extrapolates. The review saw loads down to 0.3 fF agree within 1.7 ps.
* Two model pairs in one session (T2) and drivers weaker than ``BUFx2``
  (T4) are not covered by a check.
* TT, and a chip's clock tree synthesis on the models' insertion delays.
