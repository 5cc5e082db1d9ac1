Runs 20 to 23, the 1.2 GHz grade
================================

The head was taken to a core period of 833 ps with its RTL, floorplan,
grade and budgets in ns unchanged. The constraints take the period from
``CORE_PERIOD_PS``, which make sets to 833 for the head's stages.

.. list-table::
   :header-rows: 1
   :widths: 8 12 34 46

   * - Run
     - Commit
     - What ran
     - Verdict
   * - 20
     - ``74707d7``
     - head's flow at 833 ps to placement, then the clock tree and routing
       stages, with ``make endpoints`` after each
     - every path class met after the routing stage's repair
   * - 21
     - ``c7e60a1``
     - ``make signoff``: flow to GDS, hand-off, whole sign-off, own checks
     - RUN21_VERDICT

Failing endpoints by class
--------------------------

The placement stage repairs slew and load but not setup, so run 20's
placement shows what synthesis and placement leave for the later repairs.
The 1.0 GHz slacks of run 11 less 167 ps had predicted the ``rpt_ready``
paths, the point query and the R2 loop near -120 ps. At placement the worst
classes were instead the nets of high fanout that the later stages buffer
(``make endpoints``, estimated wires, SS, ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Class
     - Endpoints
     - Worst (ps)
     - Worst path
   * - bucket scan
     - 17
     - -266.0
     - ``u_epoch_control.threshold[2]`` to ``u_bucket_scan.record_valid``
   * - reverse hash
     - 544
     - -189.5
     - ``level[2]`` to ``row_test[2].field1[2]``
   * - R2 loop
     - 42
     - -157.2
     - ``u_row[1].u_update.result_q[233]`` to ``result_q[237]``
   * - epoch control
     - 24
     - -114.3
     - ``u_core_reset.stage[2]`` to ``maint_key[24]``
   * - key mix and unmix
     - 77
     - -103.4
     - ``mix_key1[9]`` to ``u_key_mix.stage3_sum[20]``
   * - ``rpt_ready`` to the report queue
     - 44
     - -59.3
     - ``rpt_ready`` to ``rpt_data[60]``
   * - point query
     - 27
     - -38.3
     - ``pair_prior[5]`` to ``change[14]``
   * - SRAM read to R1
     - 13
     - -34.1
     - ``u_row[4].u_ram`` to ``read_next_q[17]``

791 endpoints failed, 410 of them by less than 25 ps. After the clock tree
stage's repair (7,080 cells of setup repair, propagated clocks, estimated
wires) 119 endpoints were left, worst -68.3 ps in the 32-bit epoch counter,
-61.2 ps in the reverse hash, -61.1 ps in the point query and -51.3 ps at
``record_valid``. The routing stage's repair on global routes closed them
all, and the flow read +11.0 ps at SS after detailed routing. No RTL change
and no floorplan move was needed, so the restructures of the plan for the
``rpt_ready`` path, the point query and the R2 loop were not made.

The same classes on the final layout of run 21, timed on sign-off's SS
extraction by ``scripts/endpoint_slack.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Class
     - Worst (ps)
     - Endpoint
   * - ``rpt_ready`` to the report queue
     - +8.7
     - ``rpt_data[24]``
   * - header ports
     - +12.4
     - ``port_key[8]``
   * - point query
     - +13.6
     - ``change[20]``
   * - bucket scan
     - +15.1
     - ``record_valid``
   * - ``rpt_ready`` to the report SRAM
     - +20.9
     - ``u_report_ram`` ``ce_in``
   * - reverse hash
     - +34.4
     - ``bitmap[41]``
   * - epoch control
     - +35.5
     - ``remaining[31]``
   * - key mix
     - +51.5
     - ``stage2_mixed[14]``
   * - R2 loop
     - +58.4
     - ``u_row[0].u_update.result_q[187]``
   * - SRAM read to R1
     - +68.9
     - ``read_next_q``
   * - scan ports
     - +75.2
     - ``scan_in`` to a chain head

Histogram of run 20's placement slack, 25 ps bins:

::

   -275 to -250 ps       1
   -200 to -175 ps       9
   -175 to -150 ps       4
   -150 to -125 ps       8
   -125 to -100 ps      19
   -100 to  -75 ps      43
    -75 to  -50 ps      91
    -50 to  -25 ps     206
    -25 to    0 ps     410
