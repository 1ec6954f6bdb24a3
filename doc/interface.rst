Bragg-line current extractor interface
======================================

The block receives the slow-time samples of one range cell at a time on a 96-bit AXI4-Stream input on the west edge, and sends 64-bit records on a valid-only output on the east edge. Configuration travels in-band on the same input stream as packets, and register reads are answered on the output. This document gives everything that is seen at the ports and registers. Where two requests can meet on one address or resource, the outcome is stated.

Ports
-----

=================  =========  =====  ====  ===========================================================
Port               Direction  Width  Edge  Function
=================  =========  =====  ====  ===========================================================
``clk``            in         1      west  Clock, 102.4 MHz in operation, 25 MHz scan shift clock in test
``rst_n``          in         1      west  Reset, active low, synchronous to ``clk``
``s_axis_tdata``   in         96     west  Packet words (headers, samples, table words)
``s_axis_tvalid``  in         1      west  AXI4-Stream valid
``s_axis_tlast``   in         1      west  Last beat of a packet
``s_axis_tready``  out        1      west  AXI4-Stream ready
``m_rec_valid``    out        1      east  Record strobe, one record per cycle in which it is high
``m_rec_data``     out        64     east  Record
``scan_en``        in         1      west  Scan shift enable
``test_mode``      in         1      west  Test mode, selects ``rst_n`` directly as the register reset
``scan_in``        in         8      west  Scan chain inputs
``scan_out``       out        8      east  Scan chain outputs
=================  =========  =====  ====  ===========================================================

A beat is transferred on the rising edge of ``clk`` at which both ``s_axis_tvalid`` and ``s_axis_tready`` are high. The output has no back-pressure, so the host packer must take a record in every cycle in which ``m_rec_valid`` is high. In this document cycle numbers count rising edges of ``clk``, and "cycle N after event E" means the N-th rising edge after the edge at which E took place.

Input packets
-------------

Every packet starts with a header beat and ends with the beat on which ``s_axis_tlast`` is high. A beat is a header when it carries both marker fields. The block accepts at most one beat every second cycle, whatever the packet type, so ``s_axis_tready`` is never high in two consecutive cycles. ``s_axis_tready`` is low at the four edges after the header of a sample interval and high at the fifth, because the window fetches its first cosine words in between.

Header
~~~~~~

=========  ======================================================================
Bits       Field
=========  ======================================================================
[95:80]    Upper marker, 16'hB7A6
[79:76]    Type: 0 sample interval, 1 register write, 2 register read, 3 table load
[75:74]    Interval number, 0 to 3 (sample interval)
[73:72]    Table: 0 COS, 1 PAT0, 2 PAT1 (table load)
[71:64]    Register address (register write and read)
[63:48]    Range cell number (sample interval 0); table start address in [57:48] (table load)
[47:32]    Lower marker, 16'h4A5C
[31:0]     Register data (register write)
=========  ======================================================================

Fields that a packet type does not use are ignored.

Sample interval packet
~~~~~~~~~~~~~~~~~~~~~~

A header of type 0 is followed by exactly 1,024 sample beats, and ``s_axis_tlast`` is high on the last of them and on no other beat of the packet. Sample beat n (0 to 1,023) carries sweep n of the interval for the three antennas:

=========  ===========================================
Bits       Field
=========  ===========================================
[95:80]    Monopole (antenna 3), real part
[79:64]    Monopole, imaginary part
[63:48]    Loop 2 (antenna 2), real part
[47:32]    Loop 2, imaginary part
[31:16]    Loop 1 (antenna 1), real part
[15:0]     Loop 1, imaginary part
=========  ===========================================

Each part is a signed 16-bit two's complement number. A range cell is four interval packets, numbered 0 to 3 in their headers, each followed by its processing. The range cell number of the header of interval 0 is copied into the trailer. The numbers in the headers of intervals 1 to 3 are ignored.

Register packets
~~~~~~~~~~~~~~~~

A register write (type 1) and a register read (type 2) are a single beat: ``s_axis_tlast`` must be high on the header. A read is answered by one readback record. Reads and writes act on the live registers, not on the copies that a range cell in progress uses.

Table load packet
~~~~~~~~~~~~~~~~~

A header of type 3 is followed by one or more data beats. Data beat j writes table address (start + j), wrapping at the table's depth. COS takes bits [31:0] of a beat and has 256 words; PAT0 and PAT1 take bits [63:0] and have 512 words (addresses 0 to 359 are used). Tables are not cleared by reset, and a word whose data beat was accepted is written even if a reset follows at once. They must be loaded after power-up before the first range cell.

=====  =====  ==========================================================================================
Table  Word   Contents (signed 16-bit fields, upper field first)
=====  =====  ==========================================================================================
COS    k      {cos, sin} of 2πk/1024 for k = 0 to 255, Q1.15 (1.0 is written as 32,767)
PAT0   b      {\|a1\|², \|a2\|², Re(a1* a2), Im(a1* a2)} for bearing b, Q2.14
PAT1   b      {Re a1, Im a1, Re a2, Im a2} for bearing b, Q2.14
=====  =====  ==========================================================================================

Here a1 and a2 are the measured complex patterns of loops 1 and 2 relative to the monopole (a3 = 1), a1* is the conjugate of a1, and the bearing index b runs from 0 to 359 degrees in the table's own convention. The block reports the index b.

Malformed packets
~~~~~~~~~~~~~~~~~

Every malformed packet is discarded through its last beat and counts one in register ERRORS. The cases are:

- A first beat that is not a header (wrong marker in either field), or a header of type 4 to 15, or a table load for table 3.
- A register packet with ``s_axis_tlast`` low on its header. Its write is not executed, its read not answered.
- A sample interval header with ``s_axis_tlast`` high. It abandons the range cell in progress and starts nothing.
- A register write to a read-only or unmapped address. Nothing is written.
- A table load with ``s_axis_tlast`` high on its header (no data). Nothing is written.
- A sample interval whose ``s_axis_tlast`` comes before its 1,024th sample beat (truncated), or is low on it (long). The range cell in progress is abandoned.
- A sample interval whose number is not the one expected. It is discarded and the range cell in progress, if any, is abandoned, so the block then waits for an interval 0.

An interval 0 always starts a new range cell. If another range cell was in progress, that one is abandoned and counts one in ERRORS. An abandoned range cell produces no records and no trailer.

Reset and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The upstream DMA is not reset with the block, so the first beat that the block sees after a reset can lie inside a packet. The block therefore parses the first beat after a reset as a packet start, and discards a packet that does not begin with a header through its last beat, as above. Sample intervals other than interval 0 are discarded until an interval 0 arrives. A sample beat can only be taken for a header if both 16-bit markers match, which has a chance of 2^-32 for random data.

Sequence of a range cell
------------------------

=====================================================  ================================================
Event                                                  ``s_axis_tready``
=====================================================  ================================================
Idle, or between intervals once accumulation is done   high every second cycle
Header and sample beats of an interval                 high every second cycle, and low at the four edges after the header
From the last beat of interval 0, 1 or 2               low, for at most 23,400 cycles
From the last beat of interval 3                       low through edge L + 1, so the next beat is transferred at edge L + 2 at the earliest
=====================================================  ================================================

Between intervals the block accepts any packet. A register write there takes effect at the next range cell, because the registers that a range cell uses are copied at the header of its interval 0. A table load there is executed at once and sets the table flag in the trailer of the range cell in progress. A register read there is answered at once.

After the last beat of interval 3 the block searches the two windows for the first-order regions and solves every bin in them. Bin records leave in the order of the regions' bins: window 0 from its lowest offset to its highest, then window 1. The trailer leaves in exactly cycle L after the last beat of interval 3, where L = 35,712 + 4,096 × ceil(256 / NUM_SOLVERS). With two solvers L is 560,000. L is frozen with NUM_SOLVERS at RTL freeze.

A range cell at full input rate takes 637,426 cycles from the header of interval 0 to its trailer, against the specification's limit of 660,000. The testbench's workload prints this figure as ``FIGURE range_cell_cycles N``, counted from the cycle in which the header of interval 0 is transferred to the cycle in which the trailer leaves, for the worst range cell.

Records
-------

Records are 64 bits. Bits [63:60] give the type.

Bin record (type 1), one per solved bin:

=========  =================================================================================
Bits       Field
=========  =================================================================================
[63:60]    4'h1
[59]       Window, 0 or 1
[58]       Two sources
[57:48]    Doppler bin k, 0 to 1,023 (the FFT output index)
[47:32]    Radial velocity, signed 16 bits
[31:23]    First bearing, 0 to 359
[22:14]    Second bearing, 0 to 359, or 0 for one source
[13:0]     Zero
=========  =================================================================================

The radial velocity is v = sat16(((d × 64 − LINEw) × VSCALE) >>> 16), where d is the signed Doppler bin (k for k below 512, else k − 1,024), LINEw is the window's LINE0 or LINE1 register (a signed bin position with 6 fraction bits), VSCALE is unsigned, >>> is an arithmetic shift right (rounding toward minus infinity) and sat16 limits to -32,768 to 32,767.

Trailer (type 2), the last record of a range cell:

=========  =================================================================================
Bits       Field
=========  =================================================================================
[63:60]    4'h2
[59:44]    Range cell number from the header of interval 0
[43:35]    Number of bin records of the range cell, 0 to 256
[34]       Window 1 has no region
[33]       Window 0 has no region
[32]       Window 1 region was capped
[31]       Window 0 region was capped
[30]       Holding-field saturation during accumulation
[29]       FFT saturation
[28]       A table data beat was accepted after the header of interval 0
[27:0]     Zero
=========  =================================================================================

Readback (type 3), one for each register read:

=========  =================================================================================
Bits       Field
=========  =================================================================================
[63:60]    4'h3
[59:52]    Register address
[51:32]    Zero
[31:0]     Register value
=========  =================================================================================

A readback leaves within 16 cycles of its read packet's header, and readbacks leave in the order of their reads. Because ``s_axis_tready`` is low from the last beat of interval 3 until the trailer has left, a readback can never meet a bin record or a trailer on the output.

Registers
---------

Addresses are 8 bits and registers 32 bits. Unused bits read as zero and are ignored on write. The registers marked "cell" are copied at the header of interval 0 and hold for that range cell.

=======  ==============  =======  =============  ===========================================================
Address  Name            Access   Reset          Function
=======  ==============  =======  =============  ===========================================================
0x00     ID              RO       0x4252_01NN    NN is NUM_SOLVERS
0x01     FFT_SCALE       RW cell  0x3FF          [9:0] bit s set: FFT stage s halves its outputs
0x02     HOLD_SHIFT      RW cell  8              [4:0] right shift of each product before accumulation
0x03     WINDOW0_START   RW cell  665            [9:0] first bin of window 0 (256 bins, wrapping modulo 1,024)
0x04     WINDOW1_START   RW cell  103            [9:0] first bin of window 1
0x05     PEAK_MIN        RW cell  64             [20:0] least peak P33 for a region (unsigned)
0x06     NULL_SHIFT      RW cell  4              [3:0] region edge threshold is peak >> NULL_SHIFT
0x07     SOURCE_RATIO    RW cell  0x40           [7:0] two sources when 16 λ2 > SOURCE_RATIO · max(λ3, λ1 >>> 12) (Q4.4)
0x08     LINE0           RW cell  0xC6C0         [15:0] signed Bragg line position of window 0, 1/64 bin
0x09     LINE1           RW cell  0x39C0         [15:0] signed Bragg line position of window 1, 1/64 bin
0x0A     VSCALE          RW cell  0x1000         [15:0] velocity scale
0x10     ERRORS          RO       0              [15:0] malformed packets and abandoned range cells, saturating
0x11     CELLS           RO       0              [15:0] range cells completed (trailer sent), wrapping
=======  ==============  =======  =============  ===========================================================

A write and a read of the same register cannot meet, because packets are executed one at a time in arrival order. A read that follows a write returns the written value. A read of an unmapped address returns zero and is not an error.

Reset
-----

``rst_n`` is active low and must be held low for at least 8 cycles of ``clk``. It clears the registers and the state of every unit, abandons the range cell in progress, and leaves the contents of the tables unchanged. The buffers hold no state that outlasts a range cell. Every table data beat that the block has accepted is written to its table, even when ``rst_n`` is sampled low at the edges that follow the beat. While ``rst_n`` is low, ``s_axis_tready`` is low in the same cycle (it is the AND of a register and ``rst_n``), so no beat is accepted. ``m_rec_valid`` and ``m_rec_data`` change only at rising edges of ``clk``, and both are zero after every edge at which ``rst_n`` is sampled low. After ``rst_n`` rises, the internal reset is released on the second rising edge, and ``s_axis_tready`` can rise in the cycle after that. The first beat that is then transferred is parsed as a packet start.

A record that is on the port in the cycle in which ``rst_n`` falls is transferred at the first edge that samples ``rst_n`` low, because the port registers load zero at that edge and not before. Every record that would have followed it is lost, whether it is a bin record, a trailer or a readback. A trailer that is on the port when ``rst_n`` falls is therefore delivered, and a reset that is first sampled at the edge that would put the trailer on the port, or earlier, ends the range cell without a trailer. A readback is transferred at the second edge after its read header (specification, Output). A read is therefore answered only if ``rst_n`` is still high at the first edge after its header, and a read that is not answered is not repeated after the reset.

The block has one clock and one reset, so there is no reset of one domain alone. In scan test (``test_mode`` high) the registers take ``rst_n`` directly, so that the tester controls reset. The internal reset then releases with ``rst_n`` rather than on the second edge, and ``s_axis_tready`` rises exactly two cycles earlier than after a reset in operation.

Metal revision 2
----------------

Metal revision 2 is the block as changed in metal and vias alone on revision F's routed database (specification, Metal revision 2). It changes two registers. ERRORS is cleared when it is read, and the ID register reads 2 in bits [15:8], so that software can tell the two apart. Every other port, packet, record, register and record time is that of revision F. Revision F and the released revisions keep the behaviour of the sections above, in which a read leaves ERRORS unchanged and ID bits [15:8] read 1.

=======  ======  ======  =============  ===========================================================
Address  Name    Access  Reset          Function
=======  ======  ======  =============  ===========================================================
0x00     ID      RO      0x4252_02NN    NN is NUM_SOLVERS, bits [15:8] give the metal revision
0x10     ERRORS  RC      0              [15:0] malformed packets and abandoned range cells, saturating, cleared when read
=======  ======  ======  =============  ===========================================================

Access RC means read-only and cleared by a read. With two solvers ID reads 0x4252_0202 in metal revision 2 and 0x4252_0102 in the earlier revisions.

A read of ERRORS is answered with the count at the edge at which the readback record is formed, which is the first edge after the read header's edge. ERRORS holds zero after that edge, or one if a malformed packet is counted at the same edge. The readback is transferred at the next edge, as for any other register. Two reads of ERRORS in a row therefore return the count and then zero, unless a malformed packet is counted between them. The count still saturates at 0xFFFF, and a read of a saturated count returns 0xFFFF and lets the count start again from zero.

The outcome of the requests that can meet on ERRORS is as follows:

==========================================================  =========================================================================
Requests                                                    Outcome
==========================================================  =========================================================================
Read of ERRORS and a malformed packet at the clearing edge  The readback gives the count before the edge, and ERRORS holds 1 after it
Read of ERRORS with ``s_axis_tlast`` low on its header      Not executed and not answered. It counts one as a malformed packet and clears nothing
Write of ERRORS                                             A write to a read-only address. It counts one and clears nothing
Read of any other address                                   ERRORS is unchanged
Reset sampled at the first edge after the read header       The readback is lost, and ERRORS is zero as after every reset
Malformed packet in the first transfer after a reset        ERRORS counts one from zero
==========================================================  =========================================================================

Note that the block accepts at most one beat every second cycle, so no beat is accepted at the clearing edge and the ports cannot produce a malformed packet counted there. A malformed packet that follows the read as closely as possible is counted at the edge after the clearing edge and leaves one in the cleared register. The rule for the same edge still holds, because the register file counts an error in any cycle in which it is given one, and it can be checked on the register file alone.

A reset clears ERRORS as in every revision. A read whose readback is lost to a reset clears nothing beyond what the reset clears, and the value that it carried cannot be read again. No sequence of reads and resets leaves ERRORS at a value other than zero or the errors counted after the last reset.

Revision G
----------

Revision G is a new base-layer revision with the two pattern tables in one memory (specification, Revision G). At the ports it behaves as metal revision 2, cycle for cycle, with one difference: the ID register reads 3 in bits [15:8]. ERRORS is cleared when it is read, exactly as the section above gives for metal revision 2. Every other port, packet, record, register and record time is that of metal revision 2.

=======  ======  ======  =============  ===========================================================
Address  Name    Access  Reset          Function
=======  ======  ======  =============  ===========================================================
0x00     ID      RO      0x4252_03NN    NN is NUM_SOLVERS, bits [15:8] give the mask revision
0x10     ERRORS  RC      0              as in metal revision 2
=======  ======  ======  =============  ===========================================================

With two solvers ID reads 0x4252_0302, so software and production test can tell revision G (3), metal revision 2 (2) and the earlier revisions (1) apart.

Table loads keep their behaviour at every start address and length. A load of table 1 (PAT0) or table 2 (PAT1) writes its words at consecutive addresses from its start address, and wraps from 511 to 0 within its own table. A load of one table never changes a word of the other, whatever its start and length. A load header for table 3 is malformed, as in every revision, and loads nothing.
