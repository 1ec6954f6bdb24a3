Verification
============

The block is verified at its ports by one self-checking testbench, ``tb/bragg_tb.sv``, against the block model in ``model/bragg``. The testbench was written from the interface document and the specification, not from the RTL. It instantiates the top module ``bragg`` once as ``dut`` with its default ``NUM_SOLVERS`` of 2, clocks it at 9.765625 ns, and reads each run's stimulus and expected records from ``tests/cases/``. The model reproduces the RTL bit for bit, so every record is compared in full.

Testbench
---------

A run is selected with ``+test=NAME``. The testbench loads three files with ``$readmemh``:

=========.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - Content
     - Covers
   * - ``workload``
     - Two range cells back to back at the full input rate, with the lines at ±231 and ±261 bins and both regions of both cells capped at 128 bins (256 bins, 128 slots). It prints ``FIGURE range_cell_cycles`` for the longer cell and is also the power workload.
     - Throughput limit, exact trailer time, R3, R4
   * - ``configuration``
     - Every register read at its reset value, then written with all ones, 0x5555_5555, 0xAAAA_AAAA and zero and read back. Writes to read-only and unmapped addresses, reads of unmapped addresses, every malformed packet of the interface document with a read of ERRORS after each, malformed packets whose discarded beats look like headers, table loads in pieces with wrapping, ERRORS saturating after 65,540 malformed beats, and reads at the full rate.
     - Registers and packet rules of the interface document, S1
   * - ``range``
     - A full-scale range cell, then one 44 dB weaker, each with its own FFT_SCALE and HOLD_SHIFT written between them. Regions and bearings of both match the model.
     - R1
   * - ``between``
     - A range cell with a region in window 0 only. Between its intervals 2 and 3 every cell register is written (PEAK_MIN to its maximum, WINDOW0_START moved by 64 bins), and COS and part of PAT1 are loaded with their own contents. Its records follow the old settings and its trailer has the table flag. The next range cell takes the writes and has no region in either window, so it sends a trailer alone.
     - R2, one region and no region
   * - ``reset``
     - Resets of 8 cycles during the FFT of interval 2 (the DMA then offers interval 3), after sample beat 500 (the rest of the packet and the later intervals follow), and in the solve phase two cycles before the records of the third slot (the records of the first two slots must have left, the rest and the trailer must not come, and a register read waiting at the input is taken as soon as the block is out of reset). The registers are written again after each reset, and a complete range cell whose holding fields saturate follows.
     - R6, S1, reset rules of the interface document
   * - ``framing``
     - A truncated interval 0, an interval header with ``s_axis_tlast`` high, a long interval 1 whose extra beats include a read header, intervals out of sequence with and without a range cell in progress, a truncated interval 3, an interval 0 that restarts a range cell, idle cycles inside sample packets, and then a complete range cell whose FFT saturates and whose velocities in window 0 saturate (LINE0 of 0x7FFF and VSCALE of 0xFFFF).
     - S1, framing rules of the interface document
   * - ``lines``
     - A range cell with the lines at ±261 bins and ordinary currents, so that its regions are not capped, with NULL_SHIFT and PEAK_MIN changed. Then a range cell at 4.9 MHz with a 3 Hz sweep, whose lines at ±77 bins put both windows across bin 0, so that the held bins wrap modulo 1,024.
     - R4, window wrapping

Each trailer in every run is checked at its exact edge, and each range cell's records are checked in content and order, so the exact trailer time and the record format are covered wherever a range cell completes.
