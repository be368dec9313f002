Beat taken twice across an encoder wake
=======================================

The testbench's ``test=start_rules`` run (48 short encode jobs with pixel gaps of 0 to 70%)
failed on commit 0de4bb6:

.. code-block:: text

   BENCH FAIL AW id 0 address 9900000f00 length 5: 6 beats, expected 3

Other seeds failed the same way in ``reset_core``, ``flat``, ``gradient_odd`` and
``reset_fab``. The model, run on a trace of the port, showed row 3 of a block coded as a copy of
row 2.

The regional gate passes the clock two edges before ``encoder_running`` rises. The pixel port
counts a beat as taken only while the encoder runs, but the tile former took any beat offered on
those two edges, so after a pause the same beat was taken once by the tile former alone and then
offered again. Since commit a84dd76 the tile former sees ``beat_valid`` qualified by the same
condition as the pixel port. All twelve runs pass, and so do the seeds that failed before.
