=======================================
r27: the spare base, ``qse_top_spares``
=======================================

``qse_top_spares`` is revision A with ECO 1 built again from synthesis of the patched RTL at 1,000 ps, on revision
A's floorplan and pins and the released lane, with a stage that places the spare pool between placement and the
clock tree (``make spares``). Its ECO stage and its final timing read the open extraction, one corner a run, which
r25 found to agree with sign-off's hold. This record covers the work build that the plan's figures come from; the
release figures are r29's.

Pool
====

The first pool was RVT, with two NAND2, NOR2 and inverters a cluster and no cluster at the ring master or at the
merge's output registers. ECO 2 mapped onto it missed setup by up to 1.8 ns on its first mapping and by 100 to
150 ps once mapped for wire length (r28): its gates spread over up to a dozen clusters, since most kinds stood one to
a cluster, and each RVT single-drive gate cost 100 to 170 ps at the slow corner on the wires between clusters. The
pool was therefore made LVT, with three NAND2, NOR2 and inverters a cluster, and three logic clusters were added
at the ring master (c5) and the merge's output registers (m0). The stage's report on the final base:

::

   cluster c5  logic centre  270.0  118.0 um, 27 cells within  6.2 um
   cluster m0  logic centre  320.0  104.0 um, 27 cells within  6.2 um
   spares: 706 cells in 22 clusters, 74.3 um2, against 16542 logic cells placed before the tree (4.27%)
   spares: the farthest logic cell from a full cluster is _19279_, 51.9 um away (Manhattan)

Against the 23,266 logic cells of the final base the pool is 3.0% (2.7% without its 82 input ties). The spare
cells' leakage is 0.61 uW of the top's 15.7 uW, and the 32 spare flops take 40.1 uW of clock power of the top's own
3.83 mW, both at TT on the workload, from the sign-off power run of the work build. Both are estimates, since the
lanes' power was not in that run's figure and the memories have typical-only models.

Timing and checks
=================

The flow's last timing and sign-off's, on the work build:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, open extraction, one corner a run
     - Sign-off
   * - setup at SS
     - +38.0 ps
     - +36.8 ps
   * - hold at FF
     - +11.28 ps
     - +11.35 ps

The hold agrees within 0.1 ps, inside the 3 ps that the plan asks. The sign-off run of the work build passed 27
checks. It failed three that a release run settles: the structure check refused the ``[[allow]]`` entry for
``spare_*``, since it flags nothing of the spares (the entry was removed), the lane's GDS had no sign-off run of its
own in that build (levels), and the figures had no row in ``runs/signoff.csv`` (record).

::

   scan shift qse_top: PASS, 17 chains
   scan balance, chains 0 to 15: 3363 to 3364 flops, mean 3363.3, longest 0.02% over the mean
   check_floorplan: build/qse_top_spares/9_final.def: PASS, 0 faults
   check_pins: build/qse_top_spares/9_final.def against build/qse_top/9_final.def: PASS, 0 faults
   flat func slow: setup registers WNS 35.4 ps, setup ports WNS 36.4 ps, hold registers WNS 31.8 ps
   flat func fast: hold registers WNS 11.3 ps, hold ports WNS 16.2 ps

Every group mean of flat timing lies within 4.6 ps of the block's at FF and 2.3 ps at SS. Flat timing read the top
on the router's extraction (its ``9_final.spef``), as for the grade, and not on the open extraction.

Not done: the base was not compared with revision A with ECO 1 cell by cell, since it is a new implementation from
synthesis; the pool's cost in area and leakage is its own figure above.
