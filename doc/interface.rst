========================
src_translator interface
========================

The block connects to one ADC interface on its west edge, one DAC interface
on its east edge, and the processor fabric on its south edge. The fabric
side carries the AXI4-Lite slave, the core and AXI clocks, the four resets
and the scan ports. Every rule that the specification states about the
datapath is seen at these ports through the output samples, the registers
and the records described here.

All clock edges named below are rising edges.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``rx_clk``
     - in
     - 1
     -
     - west
     - ADC clock, forwarded with the data, up to 17.0 MHz
   * - ``adc_data``
     - in
     - 14
     - ``rx_clk``
     - west
     - IF sample, two's complement
   * - ``adc_valid``
     - in
     - 1
     - ``rx_clk``
     - west
     - ``adc_data`` holds a sample
   * - ``frame_strobe``
     - in
     - 1
     - ``core_clk``
     - west
     - payload frame strobe, one-cycle pulse
   * - ``tx_clk``
     - in
     - 1
     -
     - east
     - DAC clock, up to 17.0 MHz
   * - ``dac_data``
     - out
     - 16
     - ``tx_clk``
     - east
     - output sample, two's complement, registered
   * - ``dac_valid``
     - out
     - 1
     - ``tx_clk``
     - east
     - ``dac_data`` carries a new sample, registered
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 137.5 MHz (7.2727 ns)
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - ``core_clk`` divided by 2, rising edges aligned with every other
       ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     -
     - south
     - AXI reset, active low, asserted asynchronously
   * - ``rx_rst_n``
     - in
     - 1
     -
     - south
     - rx reset, active low, asserted asynchronously
   * - ``tx_rst_n``
     - in
     - 1
     -
     - south
     - tx reset, active low, asserted asynchronously
   * - ``s_axi_awaddr``
     - in
     - 16
     - ``axi_clk``
     - south
     - write byte address
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - south
     - write address ready
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - south
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - south
     - write byte strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - south
     - write data ready
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - south
     - write response, registered
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - south
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     - south
     - write response ready
   * - ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - south
     - read byte address
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     - south
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - south
     - read address ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - south
     - read data, registered
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - south
     - read response, registered
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - south
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - south
     - read data ready
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, static within a mode, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, static within a mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 20
     -
     - south
     - one bit per scan chain, unused in the RTL
   * - ``scan_out``
     - out
     - 20
     -
     - south
     - one bit per scan chain, tied low in the RTL

There is no interrupt. The payload manager polls the status registers.


Timing at the ports
===================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional mode
     - Shift mode
     - Rules
   * - ``core_clk``
     - 7.2727 ns
     - 40 ns
     - may stop, and resumes on an ``axi_clk`` edge
   * - ``axi_clk``
     - 14.5454 ns
     - 40 ns
     - runs whenever the block is in use
   * - ``rx_clk``
     - 58.8 ns or longer
     - 40 ns
     - may stop only while ``rx_rst_n`` is held low
   * - ``tx_clk``
     - 58.8 ns or longer
     - 40 ns
     - may stop only while ``tx_rst_n`` is held low

The setup uncertainty is 3% of each period (0.22 ns on ``core_clk``) and
the hold uncertainty 50 ps.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 22 38

   * - Ports
     - Mode
     - Delay
     - Measured against
   * - ``adc_data``, ``adc_valid``
     - functional
     - input, 26 ns
     - the ``rx_clk`` pin
   * - ``dac_data``, ``dac_valid``
     - functional
     - output, 24 ns
     - the ``tx_clk`` pin
   * - ``frame_strobe``
     - functional
     - input, 3.3 ns
     - the mean arrival of ``core_clk``
   * - ``s_axi_*``
     - functional
     - input and output, 7.3 ns
     - the mean arrival of ``axi_clk``
   * - ``scan_in``, ``scan_out`` and, in the shift mode, every port
     - both
     - input and output, 25% of the period
     - the port's clock

Every input is driven by an ``sg13g2_buf_4`` and every output drives
20 fF.

Resets
------

Each reset port is asserted asynchronously and released synchronously
inside the block. It must be held low for at least the minimum length
given in the specification, section Resets (at least 240 ns, 33 core
cycles for ``core_rst_n``). A domain leaves reset on the second or third
clock edge after the port rises (one edge later where it uses regional
reset copies), with every flop of the domain on the same edge. In ``test_mode`` every internal reset follows its port
directly.


Converter ports
===============

At each ``rx_clk`` edge with ``adc_valid`` high and rx out of reset, the
block counts one offered sample and accepts or drops it by the rules of
the specification, section Input FIFO. While rx is in reset, samples are
neither counted nor written.

At each ``tx_clk`` edge the block drives ``dac_valid`` high with a new
sample on ``dac_data`` if its output FIFO holds one, and drives
``dac_valid`` low otherwise. ``dac_data`` holds its last value while
``dac_valid`` is low, and both are 0 while tx is in reset and after it.
The samples on ``dac_data`` are the summer's outputs y(t) in slot order,
with no sample left out except those discarded by a tx or core reset.

``frame_strobe`` is a one-cycle pulse on ``core_clk``, and pulses are at
least 2 core cycles apart. Each pulse is handled on its own and swaps the
channels that are armed at its edge 3. An ``ARM`` bit that a swap 1 or 2
core cycles earlier has used counts as cleared, although the register can
still show it.


AXI4-Lite
=========

The slave has a 16-bit byte address and 32-bit data. Address bits [1:0]
are ignored, and every register and memory word is 32 bits wide.

Transfers
---------

At most one read and one write are in progress. A write is in progress
from the acceptance of its address or data until its response handshake,
and a read from the acceptance of its address until its data handshake.
The write address and write data may arrive in either order or in the
same cycle. The slave holds ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low while axi is in reset, and handshakes from the first
``axi_clk`` edge after it leaves reset. The number of cycles between a
request and its ready is not fixed. The slave has a write engine and a
read engine, and neither waits for the other. A register access other
than a ``STICKY`` write is answered within 4 ``axi_clk`` cycles of the
cycle in which the slave holds the whole request, whatever access of the
other direction is in progress. A ``STICKY`` write, whose bits are cleared
in the core, waits for two edges of the gated core clock, and a memory
access waits for its unit, each at most 512 ``axi_clk`` cycles. A memory
read and a memory write to different units are done at the same time,
and to one unit one after the other.

When a complete read and a complete write are presented in the same
cycle, the write is performed first, so a read of the written address
returns the new value, and the read is answered one cycle later. A read
of ``STICKY`` presented with a ``STICKY`` write is answered after that
write, and is the only register read that can wait longer than 4 cycles.
A read and a write that are accepted in different
cycles are independent, and where they touch one address their order is
free until the write's response has been given.

Responses
---------

Every response is OKAY (2'b00) or SLVERR (2'b10). A transfer ends with
SLVERR, and changes nothing, in each of these cases:

* the address is not mapped,
* a write to a read-only register,
* a write of ``STEP_c`` whose new value lies outside 0x200000 to
  0x800000,
* a write to the active bank of a coefficient region,
* a table access while any channel is enabled,
* a memory access while the core is in reset as the AXI domain sees it,
* a memory access that has not completed within 512 ``axi_clk`` cycles,
  counted from the cycle in which the slave holds the whole request,
* a ``STICKY`` write that the core has not taken within 512 ``axi_clk``
  cycles, counted in the same way, which happens only while the core
  clock is stopped.

Each access counts its own time-out, whatever an access of the other
direction does, and its SLVERR is presented at the 512th ``axi_clk`` edge
after the edge that took the last part of the request.

Byte strobes
------------

A register write updates only the bytes whose ``s_axi_wstrb`` bit is 1,
and the ``STEP_c`` range check applies to the value after that merge. A
memory write uses the strobes as the macro's bit mask, so a byte with its
strobe at 0 keeps its stored value. A write with every strobe at 0 ends
with OKAY and changes nothing, except where a case above gives SLVERR.

Output holding
--------------

``s_axi_rdata`` and ``s_axi_rresp`` are registered. They change only when
a read response is presented and hold their values while
``s_axi_rvalid`` is low. ``s_axi_bresp`` likewise changes only when a
write response is presented and holds while ``s_axi_bvalid`` is low. All
four are 0 after an axi reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` stay
high until their ready is seen. ``dac_data`` holds while ``dac_valid`` is
low (see Converter ports).


Memory map
==========

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Name
     - Contents
   * - 0x0000 to 0x0030
     - global registers
     - see Register map
   * - 0x0040 + 4 c
     - ``TRIM_c``
     - rate tracking state of channel c
   * - 0x0060 + 4 c
     - ``STEP_EFF_c``
     - trimmed step of channel c
   * - 0x0100 + 0x20 c
     - channel registers
     - eight blocks of eight registers, channel c from 0 to 7
   * - 0x1000 to 0x13FF
     - ``DEC_COEF_A``
     - decimator coefficients, bank A, 256 words
   * - 0x1400 to 0x17FF
     - ``DEC_COEF_B``
     - decimator coefficients, bank B, 256 words
   * - 0x1800 to 0x1BFF
     - ``INT_COEF_A``
     - interpolator coefficients, bank A, 256 words
   * - 0x1C00 to 0x1FFF
     - ``INT_COEF_B``
     - interpolator coefficients, bank B, 256 words
   * - 0x2000 to 0x23FF
     - ``DOWN_TABLE``
     - down NCO table, 256 words
   * - 0x2400 to 0x27FF
     - ``UP_TABLE``
     - up NCO table, 256 words

Every other address, 0x001C, 0x0034 to 0x003F and 0x0080 to 0x00FF
included, is unmapped.
The delay-line macros have no AXI address.

Word w (0 to 31) of channel c in a coefficient region is at the region's
base + 0x80 c + 4 w. A decimator word holds h(2w) in bits [15:0] and
h(2w+1) in bits [31:16]. An interpolator word holds h(w) in bits [15:0]
and h(w+32) in bits [31:16]. Taps are 16-bit signed, with unity at 32768.

Word a (0 to 255) of a table is at the region's base + 4 a and holds C in
bits [15:0] and S in bits [31:16], 16-bit signed. The block uses whatever
is loaded. The intended contents are ``C = round(32767 cos(pi/2 a/256))``
and ``S = round(32767 sin(pi/2 a/256))``.

Memory contents are undefined after power-up and after every core reset.


Register map
============

Access types are RO (read only, a write is SLVERR), RW (read and write),
RW1S (a 1 sets the bit, a 0 has no effect) and W1C (a 1 clears the bit, a
0 has no effect). Bits not listed read as 0 and ignore writes. The reset
column names the reset that returns a field to its reset value.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5352_0001
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0, axi
     - channel enables, clock force and rate tracking
   * - 0x0008
     - ``ARM``
     - RW1S
     - 0, axi
     - swap requests
   * - 0x000C
     - ``BANK``
     - RO
     - 0, core
     - active banks
   * - 0x0010
     - ``SOFT_RESET``
     - RW
     - 0, axi
     - soft resets
   * - 0x0014
     - ``DOMAIN``
     - RO
     -
     - reset and clock state
   * - 0x0018
     - ``STICKY``
     - W1C
     - 0, core
     - buffer overflow and underflow
   * - 0x0020
     - ``N_IN``
     - RO
     - 0, core
     - input slots since the core reset
   * - 0x0024
     - ``N_OUT``
     - RO
     - 0, core
     - output slots since the core reset
   * - 0x0028
     - ``RX_OFFERED``
     - RO
     - 0, rx
     - samples offered since the rx reset
   * - 0x002C
     - ``RX_ACCEPTED``
     - RO
     - 0, rx
     - samples accepted since the rx reset
   * - 0x0030
     - ``RX_RESUME``
     - RO
     - 0, rx
     - offered index of the first sample accepted after the latest drop
   * - 0x0040 + 4 c
     - ``TRIM_c``
     - RO
     - 0, core
     - trim, window count and bound flag of channel c
   * - 0x0060 + 4 c
     - ``STEP_EFF_c``
     - RO
     - 0x400000, core
     - step that the accumulator adds for channel c
   * - 0x0100 + 0x20 c
     - ``DOWN_FCW_c``
     - RW
     - 0, axi
     - down NCO frequency word
   * - 0x0104 + 0x20 c
     - ``UP_FCW_c``
     - RW
     - 0, axi
     - up NCO frequency word
   * - 0x0108 + 0x20 c
     - ``STEP_c``
     - RW
     - 0x400000, axi
     - resampler step
   * - 0x010C + 0x20 c
     - ``RATIO_c``
     - RW
     - 0, axi
     - decimation and interpolation ratios
   * - 0x0110 + 0x20 c
     - ``STATUS_c``
     - RO
     - 0, core
     - resampler state
   * - 0x0114 + 0x20 c
     - ``SYNC_c``
     - RO
     - 0, core
     - start of the latest RUN segment
   * - 0x0118 + 0x20 c
     - ``START_c``
     - RO
     - 0, core
     - input sample of the channel start
   * - 0x011C + 0x20 c
     - ``SWAP_c``
     - RO
     - 0, core
     - first use of the new banks

Core-domain registers are read directly, because core and AXI are
synchronous. While the core clock is stopped they return the values held
in the core. A core reset changes them only on a core clock edge, so a
read returns each register either as it was or at its reset value. The
bits of ``BANK`` and ``DOMAIN.gate_en`` are read one by one, and each can
show its old or its reset value. The rx counters reach the AXI domain through toggle
synchronizers. While rx runs, a read returns a value at most 6
``rx_clk`` cycles old. While rx is in reset, a read returns either the last
value transferred or 0, and the order is free.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 56

   * - Register
     - Bits
     - Field
     - Description
   * - ``CTRL``
     - [7:0]
     - enable
     - Bit c enables channel c. Held at 0 while the core is in reset as
       the AXI domain sees it, and cleared by that reset.
   * - ``CTRL``
     - [8]
     - clock_force
     - 1 keeps the root clock gate open.
   * - ``CTRL``
     - [23:16]
     - track
     - Bit 16+c turns on channel c's rate tracking. Cleared by the AXI
       reset.
   * - ``ARM``
     - [7:0]
     - decimator
     - Bit c arms channel c's decimator swap. Cleared by the swap that
       uses it at the first ``axi_clk`` edge after the swap's edge 3, and
       held at 0 while the core is in reset.
   * - ``ARM``
     - [15:8]
     - interpolator
     - Bit 8+c arms channel c's interpolator swap, with the same rules.
   * - ``BANK``
     - [7:0]
     - dec_bank
     - Bit c is channel c's decimator pointer (0 bank A, 1 bank B).
   * - ``BANK``
     - [15:8]
     - int_bank
     - Bit 8+c is channel c's interpolator pointer.
   * - ``SOFT_RESET``
     - [0]
     - core
     - 1 holds the core in reset until software writes 0.
   * - ``SOFT_RESET``
     - [1]
     - rx
     - 1 holds rx in reset until software writes 0.
   * - ``SOFT_RESET``
     - [2]
     - tx
     - 1 holds tx in reset until software writes 0.
   * - ``DOMAIN``
     - [0]
     - core in reset
     - The core reset as the AXI domain sees it.
   * - ``DOMAIN``
     - [1]
     - rx in reset
     - The rx reset as the AXI domain sees it.
   * - ``DOMAIN``
     - [2]
     - tx in reset
     - The tx reset as the AXI domain sees it.
   * - ``DOMAIN``
     - [3]
     - gate_en
     - 1 while the root clock gate is open.
   * - ``STICKY``
     - [7:0]
     - overflow
     - Bit c is set when channel c's buffer overflows.
   * - ``STICKY``
     - [15:8]
     - underflow
     - Bit 8+c is set when channel c's buffer underflows.
   * - ``N_IN``
     - [31:0]
     -
     - Samples popped from the input FIFO since the core reset. Sample n
       of the specification is the value before the pop.
   * - ``N_OUT``
     - [31:0]
     -
     - Output slots started since the core reset. Slot t of the
       specification is the value before the slot starts.
   * - ``RX_OFFERED``
     - [31:0]
     -
     - ``rx_clk`` edges with ``adc_valid`` high since the rx reset.
   * - ``RX_ACCEPTED``
     - [31:0]
     -
     - Samples written into the input FIFO since the rx reset.
   * - ``RX_RESUME``
     - [31:0]
     -
     - Offered index (from 0) of the first sample accepted after the
       latest drop episode.
   * - ``TRIM_c``
     - [15:0]
     - trim
     - Signed trim added to ``STEP_c``, -32767 to 32767, in units of
       2^-22. 0 while tracking is off or the channel is disabled.
   * - ``TRIM_c``
     - [23:16]
     - window
     - Windows ended since the segment started, modulo 256. It changes
       in the same cycle as the trim that the window sets.
   * - ``TRIM_c``
     - [30:24]
     - segment
     - Low 7 bits of ``resync_count``, the segment that W counts in.
   * - ``TRIM_c``
     - [31]
     - at_bound
     - 1 when the latest window clamped the trim to -32767 or 32767.
   * - ``STEP_EFF_c``
     - [23:0]
     -
     - ``STEP_c`` + ``TRIM_c``, the step that the accumulator adds. It is
       loaded on the gated core clock, so while the root gate is closed
       it shows the step from before a later ``STEP_c`` write.

Channel registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 16 56

   * - Register
     - Bits
     - Field
     - Description
   * - ``DOWN_FCW_c``
     - [31:0]
     -
     - Added to the down NCO phase with each input sample. The phase
       step is DOWN_FCW / 2^32 of a turn.
   * - ``UP_FCW_c``
     - [31:0]
     -
     - Added to the up NCO phase with each output slot.
   * - ``STEP_c``
     - [23:0]
     -
     - Resampler step in Q2.22, legal from 0x200000 (0.5) to 0x800000
       (2.0). A write outside that range is SLVERR.
   * - ``RATIO_c``
     - [2:0]
     - dcode
     - D = 32 (dcode + 1).
   * - ``RATIO_c``
     - [10:8]
     - ucode
     - U = 32 (ucode + 1).
   * - ``STATUS_c``
     - [1:0]
     - state
     - 0 OFF, 1 FILL, 2 RUN.
   * - ``STATUS_c``
     - [7:4]
     - fill
     - Samples held in the channel's resampler buffer, 0 to 8.
   * - ``STATUS_c``
     - [15:8]
     - resync_count
     - RUN segments started since the core reset, modulo 256.
   * - ``SYNC_c``
     - [15:0]
     - t_s
     - Low 16 bits of the first output slot of the latest RUN segment.
   * - ``SYNC_c``
     - [31:16]
     - i_s
     - Low 16 bits of the decimated index of that segment's first read
       position.
   * - ``START_c``
     - [15:0]
     - n0
     - Low 16 bits of the input sample at which the channel started.
   * - ``SWAP_c``
     - [15:0]
     - j_first
     - Decimated index of the channel's first decimator job on the new
       bank, for the latest decimator swap.
   * - ``SWAP_c``
     - [31:16]
     - t_first
     - Low 16 bits of the output slot of the channel's first interpolator
       read on the new bank, for the latest interpolator swap.

A swap that changes both pointers of a channel updates both halves of
``SWAP_c``. ``SYNC_c`` and ``resync_count`` change together, at most 10
core cycles after ``N_OUT`` passes t_s (specification, Resampler, Buffer
and states).


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one
address or resource. "Order free" means that either order can occur and
both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - AXI access and a datapath read of one coefficient macro or table
     - The datapath read goes first. The AXI access is done in the first
       cycle in which the macro is not read by the datapath. A write to a
       channel's shadow bank finds such a cycle within one decimator
       frame (fewer than 256 core cycles at the full input rate), because
       the channel's own jobs and interpolator reads never touch its
       shadow bank. A read of an active decimator bank can find none
       while every channel runs at D = 32 on that bank and the input side
       has no idle slot. A read of an active interpolator bank likewise
       finds none while every channel runs on that bank and output slots
       follow back to back (while the output FIFO refills after a core
       stop or a tx restart). Either read then ends with SLVERR after 512
       ``axi_clk`` cycles. Register accesses, and a memory access of the
       other direction to another unit, do not wait for it.
   * - Write to a channel's coefficient region during that channel's
       swap
     - The write waits from edge 0 of the strobe until the pointer has
       toggled and no read of the old bank is still due, at most 36 core
       cycles for the decimator and until after edge 4 for the
       interpolator. It is then treated as any other write in the cycle
       in which it is done. A write aimed at the old shadow bank, which
       the swap has just made active, ends with SLVERR.
   * - Write to an active bank
     - SLVERR, and nothing is written. The bank is active if the
       channel's pointer selects it in the cycle in which the write would
       be done.
   * - Write to a shadow bank, armed or not, with no strobe in progress
     - Done at once, in the first cycle in which that macro is not read.
   * - Read of either bank
     - Allowed, by the rule for a datapath read above.
   * - Table read or write while a channel is enabled
     - SLVERR, and nothing changes. The unit checks the enables as the
       core sees them, one core cycle after it first sees the request. An
       access issued after a ``CTRL`` write's response finds that write's
       enables, and one that overlaps the write either completes or ends
       with SLVERR (order free).
   * - Memory access while the core is in reset
     - SLVERR, and nothing changes. The AXI domain sees the core reset
       through a synchronizer, so in the two or three ``axi_clk`` cycles
       after the reset is asserted or released the outcome is order free.
       An access that the unit finished before the AXI domain sees the
       reset ends with OKAY and its whole data, and every access gets one
       response.
   * - Register access while the core is in reset
     - Completed with OKAY. Writes to ``CTRL.enable`` and ``ARM`` leave
       them at 0, and every other AXI-domain field is written. Core-domain
       registers read their reset values once the core clock has run two
       edges in the reset.
   * - Memory access while the core clock is stopped
     - SLVERR 512 ``axi_clk`` cycles after the slave holds the request,
       also when a read and a write are held together, and nothing
       changes. Register accesses of the other direction are answered
       meanwhile. If the clock resumes at the time-out edge or later, the
       access still ends with SLVERR and nothing changes. If it resumes
       earlier, an access that the unit takes on a core edge before the
       time-out edge completes with OKAY, and any other ends with SLVERR
       and changes nothing. The mixers take a request one core edge after
       they first see it.
   * - Memory access while the root gate is closed
     - The pending access opens the gate, and the access completes
       normally.
   * - ``STICKY`` write
     - The clear is held until the gated core clock has had two edges
       since the write was taken, so that at least one edge has applied
       it, and the write then ends with OKAY.
   * - ``STICKY`` write while the core clock is stopped
     - SLVERR 512 ``axi_clk`` cycles after the slave holds the write, and
       every bit keeps its value. Reads are answered meanwhile, except a
       read of ``STICKY`` presented in the same cycle, which is answered
       after the write. If the clock resumes at the 511th edge or earlier, the
       clear is done and the write ends with OKAY. If it resumes at the
       time-out edge or later, the write ends with SLVERR and every bit
       keeps its value.
   * - ``STICKY`` write while the root gate is closed
     - The pending write opens the gate, the clear is done, and the
       write ends with OKAY.
   * - ``STICKY`` write while the core is in reset
     - OKAY. The bits are 0 while the core is in reset.
   * - Read and write presented in the same cycle
     - The write is performed first, and a read of the same address
       returns the new value. A register read is answered one cycle later
       than alone, and a read of ``STICKY`` after the ``STICKY`` write
       ends.
   * - Memory read and memory write to one unit
     - The unit takes one at a time. Held in the same cycle, the write
       goes first. Otherwise the access that reached the unit first is
       done first, and the other waits within its own 512-cycle time-out.
   * - Read and write accepted in different cycles
     - Independent. On one address the order is free until the write's
       response.
   * - ``ARM`` write at the swap edge
     - The swap uses the ``ARM`` bits as registered before edge 3. A bit
       that the write sets in the same cycle is not used by that swap and
       stays armed for the next strobe. Where the swap clears a bit and
       the write sets it in the same cycle, the set wins and the channel
       stays armed for a later strobe, as for two strobes close together.
   * - ``ARM`` write or strobe while the core is in reset or gated off
     - ``ARM`` stays 0 while the core is in reset. A strobe that reaches
       edge 3 while the gate is closed is ignored, and the armed bits
       stay set.
   * - ``STICKY`` clear in the same cycle as a new overflow or underflow
     - The set wins, and the bit reads 1.
   * - ``CTRL.enable`` written while channels run
     - The core takes the enables one core cycle after the write. A bit
       set to 1 starts the channel in the input slot in progress or in the
       first that starts after the write's response. A bit cleared to 0
       stops the channel within two core cycles of the response, holds its
       input-side state at the start values and sets its output side to
       OFF. The channel gives P = 0 from the second output slot that
       starts after the write's response at the latest. A segment whose
       first sample the output side has already used is still recorded in
       ``SYNC_c`` and ``resync_count``, which can step up to 3 core cycles
       after the bit clears, when ``STATUS_c`` already reads OFF.
   * - ``DOWN_FCW_c`` or ``UP_FCW_c`` written while channel c runs
     - The new word is added from the next accumulator update of the
       channel. The phase stays continuous. Which sample first uses it is
       not recorded, so the reference model can follow the channel only
       if the word is changed while the channel is disabled.
   * - ``STEP_c`` written while channel c runs
     - The new step is added from the next accumulator update. Which
       resampled sample first uses it is not recorded. The write clears
       the channel's trim and restarts its window.
   * - ``CTRL.track`` changed while channel c runs
     - Turning tracking off returns the trim to 0 at once. Turning it on
       starts the first window at the next accumulator update, and W
       counts from that window. Which update is first is not recorded,
       so software changes ``CTRL.track`` only while the channel is
       disabled where a model must follow the channel.
   * - ``RATIO_c`` written while channel c runs
     - The write completes with OKAY, but the channel's output is not
       specified until the channel has been disabled and enabled again.
       The other channels are not affected. Software changes ``RATIO_c``
       only while the channel is disabled.
   * - Soft core reset while a memory access is in progress
     - The access completes normally if the unit finishes before the
       AXI domain sees the reset, and otherwise ends with SLVERR (order
       free). The enables and ``ARM`` are cleared.
   * - Soft rx or tx reset
     - As the port reset of that domain. The bit must stay set for the
       minimum reset length, for example by reading ``DOMAIN`` until the
       bit shows and then waiting 240 ns.
   * - AXI reset while a memory access is in progress
     - The access is abandoned. The reset drops the unit's request but
       not the address, data and mask under it, so a write in flight is
       either done whole at its own word or not done (order free), and no
       response is given. Every channel is disabled at the next core clock
       edge.
   * - ``CTRL`` or ``ARM`` write just after the core leaves reset
     - Until the AXI domain sees the release, ``CTRL.enable`` and ``ARM``
       stay 0 and such a write is lost, although it ends with OKAY.
       Software reads ``DOMAIN`` until bit 0 is 0 before it writes them.
   * - Input FIFO pop while rx is in reset
     - Nothing is popped, and every entry not yet popped is discarded.
   * - Output FIFO push while tx is in reset
     - No output slot starts, and every entry not yet read is discarded.
   * - Two strobes close together
     - Each is handled on its own. The second swaps the channels armed at
       its own edge 3, leaving out those that the first has swapped, whose
       ``ARM`` bits clear only at the next ``axi_clk`` edge. A bit that a
       write sets again at the ``axi_clk`` edge of that clear stays armed
       and is taken by the next strobe whose edge 3 comes 3 or more core
       cycles after the first one's.


Start-up sequence
=================

After a core reset, and before any channel is enabled, software must:

1. read ``DOMAIN`` until bit 0 is 0,
2. set ``CTRL.clock_force``,
3. load ``DOWN_TABLE`` and ``UP_TABLE``,
4. load every used channel's taps into bank B of both filters,
5. arm those channels in ``ARM`` and wait for a frame strobe, until
   ``BANK`` shows bank B and ``ARM`` reads 0,
6. write ``DOWN_FCW_c``, ``UP_FCW_c``, ``STEP_c`` and ``RATIO_c``,
7. set the channel enables in ``CTRL``, and clear ``clock_force`` if it
   is no longer wanted.

The bank pointers are 0 after the reset, which makes bank A active, so
the first taps go into bank B. The tables can be written only while no
channel is enabled.
