Both levels rebuilt in clean clones
===================================

The databases behind the README's figures were built stage by stage over
several sessions, some stages at 4 threads and some at 8, and the top's
later ECO rounds were added one at a time. To show that the committed
files alone give the same layout, we rebuilt both levels in fresh clones
of commit 1df7e32 (whose flow is that of commit 813d6dc) and compared
every stage's database with the one the figures come from, byte for byte.

- Top: a clone with its own ``build/``, holding a copy of the lane's
  finished build folder (the lane's stamps edited to the clone's path,
  since they name the sources by absolute path), then
  ``make suppressor-final THREADS=8``. Make reran no lane stage.
- Lane: a clone with an empty ``build/``, then
  ``make lane-final lane-views THREADS=8``.

Both ran side by side on this machine (15 cores), from 15:17.

Top
---

``make suppressor-final`` ran every stage from synthesis to the GDS in
4,532 s (the third ECO round, ``5_5_eco``, 1,373 s of it). Every
database from the floorplan to ``6_final.odb`` is identical to the one
the figures come from, and so are ``6_final.def`` and ``6_final.v``.
Two files differ:

- ``5_1_grt.odb``. The DEF written from each (OpenROAD, ``write_def``) is
  identical, and the next stage's database (``5_route.odb``) is too, so
  the difference lies in data that the DEF does not hold and that the
  router does not use.
- ``6_final.gds``, in 1,236 bytes, every one of them inside the date
  fields of the library and structure headers (``BGNLIB``, ``BGNSTR``),
  found by a short Python walk over the GDS records.

The committed stages had run at 4 threads (``runs/top_eco8.rst``) and
this rebuild at 8, so the top's flow does not depend on the thread count
here.

Lane
----

``make lane-final lane-views`` ran every stage from synthesis to the
views in 14,424 s (detailed routing 6,118 s, the four ECO rounds 1,581,
1,427, 1,082 and 852 s), beside the top's rebuild for its first 75
minutes. The synthesized netlist differs from the one the figures come
from only in the source paths that Yosys writes into it. Every database
from the floorplan to ``6_final.odb``, ``6_final.def``, ``6_final.v``,
the abstract ``lane.lef`` and the three Liberty views are identical. The
same two files differ as at the top: ``5_1_grt.odb`` (``5_2_grt.odb``
after it is identical), and ``6_final.gds`` in 1,552 bytes, all inside
the header date fields. The extracted SPEF that the first ECO round reads
differs only in its ``*DATE`` line.

The lane's rebuild ran at 8 threads. We kept no record of the thread
count of each of the original lane stages, so this does not show whether
the lane's flow depends on it.

What this does not show
-----------------------

The rebuild compared databases, not sign-off reports: no ``signoff run``,
flat timing or scan flush ran on the rebuilt databases, since the files
they read are identical. The top's ``5_1_grt.odb`` was compared by its
DEF only, and the lane's not at all, beyond the next stage's database. The lane's ECO rounds and the top's name cells and nets
that earlier stages create, so a flow or tool change before them would
need each round checked again; a clean rebuild is the way to see that.
