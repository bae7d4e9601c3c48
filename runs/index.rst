Runs
====

Each row is one run of the flow that decided something. Slack is at SS
(0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold at FF, in
the functional mode. "Predicted" slack is the router's forecast of the
sign-off timer, used from placement on; "estimate" is the plain placement
estimate. Area is the standard-cell area without macros and taps.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

Records
-------

.. toctree::
   :maxdepth: 1

   r01_first_placement
   r02_routed_slice
   r03_routed_top
   r04_whole_signoff
   r05_signoff_pass
   r06_contested_flag
   r07_clock_tree
   r08_release
   r09_eco_hash_mode
   r10_grade_first_run
   r11_grade_closed
   r12_release_2_0
   r13_t6_trial
   r14_t6_signoff
   r15_release_3_0
   r16_spare_signoff
   r17_release_run_stopped
   r18_release_2_1
   r19_divert_eco
   r20_refusal
