Coverage of both benches
========================

The coverage check of ``signoff run --only lock,design,bench,coverage`` was
first run on both levels at commit 301ec1c. Both already passed the bar of
90%, and the report named what the runs left out:

.. code-block:: none

   tile  branches  98.286 % (at least 90), 172 of 175 covered
   top   lines     99.794 % (at least 90), 969 of 971 covered
   top   branches  97.978 % (at least 90), 436 of 445 covered
   rtl/common/rsmp_reset_sync.sv:22   cond_then  assign rst_sync_n = test_mode ? rst_n : released;
   rtl/top/rsmp_feeder.sv:369         cond_then  capture_west <= through_2[0] ? west_a_rdata : west_b_rdata;
   rtl/top/rsmp_feeder.sv:370         cond_then  capture_east <= through_2[1] ? east_a_rdata : east_b_rdata;

No run raised ``test_mode``, so the bypass of the reset synchronizers was
never used. The tile's reset run now releases one of its resets in test mode
and checks that ``prm_ready`` rises at the first edge. The top's reset
crossing run compares the release of both resets in func mode and in test
mode, where the streams are ready 4 and 2 cycles after the release.

The feeders' write-through was never taken. A read meets the write on its
column only when the writer is one or two lines past the read rule, and that
needs a spread of 0 or 1 together with reads that gain on the writes. The
backpressure run has a spread of 2, where the write rule keeps the writer
within the window, and at the full input rate the reads never gain. The new
run ``test=write_through`` plays a 24-line swath with ``dy`` within one
integer. Three times it holds ``pix_ready`` low for 2,000 cycles, so that the
writer runs ahead to the write rule, and then lets only about three beats in
four through on the reference stream while the reads catch up. Port A then
served 15 reads of the west SRAM and 48 of the east one, and every pixel
matched the model.

The remaining points are unreachable and are excluded in the sign-off
configurations with their reasons. The last-centre arms of the tile's line
setup and walker load need a span beyond centre ``p0 + 3``, which no legal
``u0`` and first column give. The interpolator's else arms in IDLE, ROWS and
HANDOVER are never clocked, because its clock gate opens there only when the
tested condition holds, and its default state arm has no state code. An
exclusion matches the text of a line, so it also leaves out the covered arm
on that line.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - tile
     - 100% (364 of 364)
     - 98.3% (172 of 175)
     - 100% (363 of 363)
     - 100% (171 of 171)
   * - top
     - 99.8% (969 of 971)
     - 98.0% (436 of 445)
     - 100% (957 of 957)
     - 100% (434 of 434)

The check gave no toggle figure at either level. The mutant draws are unchanged at tile 27 of 30 and
18 of 20, top 26 of 30 and 19 of 20. The top's runs take 19 to 27 s of
simulation together, depending on the load of the machine, against 22 s
before, and the tile's stay under 1 s. The bench cannot see a write-through,
so only the coverage data show that the new run takes it.
