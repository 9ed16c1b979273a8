=======================================================
clean18: the frozen level rebuilt from a clean checkout
=======================================================

A clean clone of f385583, with build/ a link to an empty cache folder, ran
``make global-route NUM_CORES=8`` beside the kit17 ECO. It took 70 minutes
from synthesis to the end of global routing, with kit17 running on 8 other
threads. It was stopped there, because its detailed routing (29 GB in
close17) and kit17's (27 GB) do not fit in the machine's memory together.

Every database that it wrote equals run close17's byte for byte:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - sha1 of clean18 and of close17
   * - netlist
     - 1_2_yosys.v
     - e397e5ce033831c386ae0e5e3d2b40d3e3adb042
   * - synth
     - 1_synth.odb
     - b9cbc37d24af3c5f789250e088eb53ed198070a0
   * - floorplan
     - 2_floorplan.odb
     - f230d54a324cadeabcf15438226247434cce7750
   * - global-place
     - 3_3_place_gp.odb
     - 22448e62144dc6843a00844311ea0c5281eebe35
   * - place
     - 3_place.odb
     - ebb07ef50920d9e3865bc82a6e46e3db3c6b854f
   * - cts
     - 4_cts.odb
     - 6ed940fc4e4bc78d21b662782b7b2cd567eea39c
   * - global-route
     - 5_1_grt.odb
     - 8553df5b0f5e0dcc85db08791e0baad6e65f272a

close17 was built stage by stage in a folder that began with close16's
netlist, before 072107a merged the floorplan's and the first placement's
steps into shared sessions. clean18 shows that the committed flow rebuilds
the signed-off design from nothing, with the same thread counts (8 up to
global routing), as far as global routing. The netlist and synth stamps
equal close17's, and the later stamps differ only because 072107a changed
the stage scripts.

Sign-off's release bars on close17
==================================

``signoff run signoff/tpe.toml -D results=build/close17/results/asap7/tpe/base
--release -j 6`` ran on close17's final database at 654b066, beside kit17,
in 43 minutes:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With --release, sign-off also compares the figures with those recorded in
runs/signoff.csv, and all 20 agree.

Not done
========

Detailed routing, the timing ECO, final, sign-off and the ECO of a clean
build have not run. To go on from here, run ``make signoff NUM_CORES=14``
in the same checkout and folder (close17 routed on 14 threads): the stages
up to global routing are up to date by content and are not run again.

In a later session the clean checkout was brought to a12b19f, where
``make global-route NUM_CORES=14`` found every stage up to date, and
``make final NUM_CORES=14`` was started, beside kit18's setup repair (4
threads) and then its sign-off run (6 jobs). The router's first pass left
19,802 violations, as close17's did, in 29 min 30 s. The run was stopped
54 min 30 s after its start, about 19 minutes into the router's second pass,
to leave the machine to run kit18's routes, which the two routers' memory
(about 28 GB each) does not allow side by side.
