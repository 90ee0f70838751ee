Repeatability of the layout
===========================

Both levels were built twice from clean checkouts of commit f703ffd, each in
a clone of its own with an empty ``build/``, at the pinned eight threads. One
build is the one that ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` made
for the whole sign-off run; the other ran ``make final-engine final-top
THREADS=8`` beside it on the same machine.

.. list-table::
   :header-rows: 1

   * - output
     - first build
     - second build
   * - engine ``final.def``, SHA-256
     - 36ddd813c3e75a91...
     - the same
   * - engine ``dpe_engine_slow.lib``, SHA-256
     - 0bf2a22714feb331...
     - the same
   * - engine flow figures
     - setup +12.66 ps, hold +10.20 ps
     - the same
   * - top ``final.def``, SHA-256
     - 0ecc5c25fdd1b5b8...
     - the same
   * - top ``final.v``, SHA-256
     - 767ec3979cf1e2dd...
     - the same
   * - top flow figures
     - setup -5.82 ps, hold +12.03 ps, 276,870 instances
     - the same

The engine of the closure trial a6, built from a clone whose engine inputs
are those of f703ffd, has the same ``final.def`` as well. Two builds of
commit 61111ac, which dropped the memory bar-end vias, agreed with each other
(setup -6.31 ps, hold +8.59 ps at the engine), so the figures of a commit at
the pinned thread count repeat, while a small change to the inputs moves the
placement and route as a whole.

The top's flow figure of -5.82 ps came from the stage's SDC, whose port
delays hold the clock of an earlier session. Read again after the
parasitics, as from 8d598c3, the same layout reads +20.44 ps of setup and
+12.03 ps of hold. A build at another thread count was not compared.

Release layouts
---------------

The A0 layouts of release 1.0 were built twice from clean clones at
``THREADS=8``: once from df22c1d (runs/signoff-whole.rst, build of
df22c1d) and once in the release run of 9637512, whose A0 inputs are the
same. The top's ``final.def`` has the same SHA-256 in both (e49188f98314...),
as has the engine's (3fff9a47122171f5..., the same in every whole run since
af27689), and the top's flow figures agree (setup +13.9 ps, hold +12.3 ps).
The B0 engine's ``final.def`` of the release run (d06d509ed504...) is that
of the ECO's trial at 8 threads on copies of the same A0 builds, and the
ECO's own figures at 6 and 8 threads agreed in every printed value (slew
misses, setup and hold after each step, cells added, resized and moved);
the 6-thread layout was not compared by its checksum. The GDS files were not
compared, since they carry their date.
