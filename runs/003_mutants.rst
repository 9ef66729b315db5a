Mutant survivors
================

``signoff run signoff/sorong_bst.toml --only mutants,coverage`` on the bench of commit 11a1fa6
passed both bars (26 of 30 and 14 of 20 needed) with seven survivors::

    survivor 16 (all): rtl/sbst_assembly.sv:26: u_assembly.rst_n stuck at 1 ... u_assembly.aligned
    survivor 17 (all): rtl/sbst_apb_registers.sv:144: u_apb_registers.accum_length[2] stuck at 0
    survivor 22 (all): rtl/sbst_divider.sv:53: bit 4 of 'count + 5'd1' stuck at 0
    survivor 26 (all): rtl/sbst_sram_1r1w.sv:28: u_upper_buffer.u_memory.write_enable stuck at 1
    survivor 100 (control): rtl/sbst_divider.sv:44: u_fit.u_divider.count[3] inverted
    survivor 103 (control): rtl/sbst_conjugate_multiplier.sv:121: ... advance stuck at 1
    survivor 104 (control): rtl/sbst_sdf_stage.sv:249: ... write_address[1] stuck at 0

Two of them showed a gap in the bench: no run ever stalled the datapath, because a steady 60%
sink never filled the 36-entry output FIFO. The backpressure run's sink now alternates phases
of 90% and 30% ready, which fills the FIFO and stalls in mid-block, and offset31 uses K = 20,
which sets bit 2 of ACCUM_LENGTH (commit 373ad12).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Now
   * - 17
     - caught by offset31 (ACTIVE_CONFIG reads K = 16)
   * - 103
     - caught by backpressure (FIT_PHASE_INTERCEPT and FIT_PHASE_SLOPE differ)
   * - 104
     - caught by backpressure (output wrong from beat 256)
   * - 16
     - not observable: before the first ``in_first`` after reset the extra read pulse carries
       valid low, and every later unit restarts on the real first
   * - 22, 100
     - not observable: the fit reads the quotient 20 cycles after each start, after step 19,
       and both mutants only keep the divider busy after that
   * - 26
     - not observable at the ports: the extra writes rewrite the newest complete word with the
       data it holds; only the macro model's same-address assertion sees it, and the mutant
       flow removes assertions

The second run (its own output folder): 27 of 30 over all modules and 19 of 20 in control
logic; coverage 99.2% of lines and 99.1% of branches. The four survivors left are listed
above with the reason each cannot reach a port; their checks were repeated on hand-patched
copies of the RTL, whose port traces matched the design's cycle by cycle in all twelve runs.
