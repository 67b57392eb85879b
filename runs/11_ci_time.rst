CI time
=======

``.ci/run`` took about 33 minutes on a clean checkout, against an aim of 20. Most of it was
synthesis and placement of about 125,000 cells, with timing-driven global placement already
off, then the placement checks and the early sign-off one after another.

What changed
------------

- The CI variant of the flow stops after global placement and legalises the cells with
  flow/ci_place.tcl, without resizing or detailed-placement improvement. No CI check judges
  slew, load or wire length, and the early sign-off needs only a legal placement.
- Global placement runs without its routability passes, on 10 threads (CI_THREADS).
- The tests, the RTL sign-off and the placement run side by side, then the placement check,
  the floorplan check and the early sign-off run together on the placed database. Each part
  logs to build/ci-PART.log with its exit code and time, and the run fails if any part did.

Times
-----

One whole ``.ci/run`` in a clean clone, with an empty HOME, passed in 719 s. The machine was
shared at the time with the closure run's global placement on 8 threads and other jobs,
so on a free machine it should be shorter.

.. list-table::
   :header-rows: 1

   * - part
     - before
     - after
   * - synthesis
     - 4:35
     - 4:37
   * - floorplan
     - 2:08
     - 1:00
   * - global placement
     - 4:39
     - 3:34
   * - resizing
     - 5:14
     - skipped
   * - detailed placement
     - 3:27
     - 0:25 (legalisation only)
   * - placement with its checks
     - 23:04
     - 9:55, then the checks and the early sign-off together in 2:00
   * - tests / RTL sign-off, beside the placement
     - 
     - 0:32 / 3:38
   * - whole run
     - about 33 min
     - 12:00

The placement check was clean, the floorplan check gave 53.4% starting utilization and
eight chains of 3,060 flops, and the early sign-off passed placement, sdc, constrained and
exceptions. After that run only comments changed in .ci/run and flow.mk. Synthesis is now
the largest part, and was left as it is.

A second whole run in a clean clone of commit 081ec83, with an empty HOME, passed in 478 s
after the tool installs (8 minutes in all). It shared the machine with the closure run's views,
own checks and sign-off. Its parts: tests 24 s, RTL sign-off 163 s, placement 376 s, then the
placement check 102 s, the floorplan check 8 s and the early sign-off 86 s side by side.
