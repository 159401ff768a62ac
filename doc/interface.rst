Sorter interface
================

SPI protocol
------------

The SPI port is a slave in mode 0 (SCK idle low, data sampled on the rising
edge), most significant bit first, with SCK up to 10 MHz. It is oversampled on
``clk_hk`` (50 MHz). A transfer is 56 SCK cycles while ``spi_cs_n`` is low.

======  ======  ==============================================================
Bits    Width   Content
======  ======  ==============================================================
55      1       1 read, 0 write
54:40   15      register address
39:32   8       turnaround, ignored on MOSI, zero on MISO
31:0    32      write data on MOSI, read data on MISO
======  ======  ==============================================================

A write takes effect when ``spi_cs_n`` rises after exactly 56 bits. A
transfer of any other length is ignored and counted in ``SPI_ERRORS``. For a
read, the slave changes MISO after it detects the rising SCK edge of the
previous bit, so that the master sees a bit held for most of a period. MISO
is driven only while ``spi_cs_n`` is low and is low otherwise.

Registers
---------

All registers are 32 bits and live in the ``clk_hk`` domain. Unused bits read
zero, and writes to read-only registers are ignored. Every RW configuration
register is triplicated with repair (see Upsets). Counters are status and are
held in one copy. A register held in the register file answers three
``clk_hk`` cycles after its address. A register whose source is in another
domain (``EYE``, ``READ_POINT``, ``LINK_STATUS``, the per-link counters and the
active copies) is selected in that domain and answers within about 28
``clk_hk`` cycles. A read from a domain whose clock is stopped returns all
ones.

Control and status
^^^^^^^^^^^^^^^^^^

=======  ==================  ======  ===========  ============================
Address  Name                Access  Reset        Content
=======  ==================  ======  ===========  ============================
0x0000   ID                  RO      0x4C31_4547  constant
0x0001   CONTROL             WO      0            bit 0 reset ``clk_alg``
                                                  domain, bit 1 left link,
                                                  bit 2 right link, bit 3
                                                  ``clk_eth``, bit 4 realign
                                                  all links; each a pulse
0x0002   STATUS              RO                   see below
0x0003   COMMIT              WO      0            write 1 commits the shadow
                                                  set
0x0004   COMMIT_STATUS       RO      0            bit 0 pending, bit 1 last
                                                  commit refused, bits 31:16
                                                  target event
0x0005   EVENT_NUMBER        RO                   expected frame event number
                                                  of the event last read
0x0006   READ_POINT          RO                   bits 7:0 read point R,
                                                  bit 8 valid, bits 31:16
                                                  event number offset
0x0007   LINK_ALIGNED        RO                   bit 16s + j link aligned
0x0008   LINK_STATUS         RO                   link status word of the
                                                  last event
0x0009   SPI_ERRORS          RO      0            transfers of wrong length,
                                                  8 bits
0x000A   READ_MARGIN         RW      4            read point margin, cycles
=======  ==================  ======  ===========  ============================

STATUS bits: 0 reference present, 1 left forwarded clock present, 2 right
forwarded clock present, 3 ULC PLL locked, 4 URC PLL locked, 5 ``clk_alg``
phase aligned, 6 all links aligned, 7 busy, 8 read point valid.

Bit 8 stays set while the read point is measured again beside normal
operation, for example after a link side realigns, and frames keep coming at
the same latency. It clears only while a moved read point is installed.
Busy is then high, the events whose read point falls in that time get no
output frame, and READ_POINT shows the new value once bit 8 is set again.
The specification gives the rule under Algorithm timeline (Re-measurement).

Trigger configuration
^^^^^^^^^^^^^^^^^^^^^

These are shadow registers. A write changes only the shadow. A read returns
the shadow. The active copy of each is at the address plus 0x0100, read only.

=======  ==================  ======  ===========  ============================
Address  Name                Access  Reset        Content
=======  ==================  ======  ===========  ============================
0x0010   THRESHOLD_1         RW      0            bits 11:0 T_1
...      ...                 RW      0            ...
0x0016   THRESHOLD_7         RW      0            bits 11:0 T_7
0x0018   RING_FRACTION_0     RW      0x3FF        bits 9:0 f_ring[0]
0x0019   RING_FRACTION_1     RW      0x3FF        f_ring[1]
0x001A   RING_FRACTION_2     RW      0x3FF        f_ring[2]
0x001C   HAD_FRACTION_0      RW      0x3FF        bits 9:0 f_had[0]
0x001D   HAD_FRACTION_1      RW      0x3FF        f_had[1]
0x001E   HAD_FRACTION_2      RW      0x3FF        f_had[2]
0x0020   ACCEPT_LATENCY      RW      4            events, 2 to 8
=======  ==================  ======  ===========  ============================

Counters
^^^^^^^^

Counters saturate at their all-ones value and are cleared by a write of any
value. ``SPI_ERRORS``, ``CRC_ERRORS`` and ``EVENT_MISMATCH`` are 8 bits wide,
the others 16 bits. ``SPI_ERRORS`` is cleared only by a ``clk_hk`` reset.

=======  ====================  ======  ============================================
Address  Name                  Access  Content
=======  ====================  ======  ============================================
0x0040+  CRC_ERRORS[32]        RW      per link, frames with a bad CRC
0x0060+  EVENT_MISMATCH[32]    RW      per link, wrong frame event number
0x0080+  EYE[32]               RO      per link, bits 6:0 tap in use, bits 14:8
                                       eye width in taps, bit 16 aligned
0x00A0   MAP_CORRECTED         RW      single-bit errors corrected in map reads
0x00A1   MAP_UNCORRECTABLE     RW      double-bit errors detected in map reads
0x00A2   COEFF_CORRECTED       RW      single-bit errors corrected in coefficient
                                       reads, all units
0x00A3   COEFF_UNCORRECTABLE   RW      double-bit errors in coefficient reads
0x00A4   FIFO_SLIPS            RW      events with a link head not at R
=======  ====================  ======  ============================================

Coefficient RAM window
^^^^^^^^^^^^^^^^^^^^^^

Address ``0x4000 + 256 unit + 128 bank_select + tower`` reaches the
coefficient entry of tower 0 to 79 of calibration unit 0 to 31 (unit
16s + j). Bank select 0 is the shadow bank, readable and writable. Bank
select 1 is the active bank and is read only. Write data bits 28:0 are the
entry, and the hardware adds the check bits. A read returns the corrected
entry in bits 28:0, bit 30 when a single-bit error was corrected and bit 31
when a double-bit error was found.

Commit
------

A commit applies the whole shadow set (thresholds, fractions, accept latency
and every unit's shadow coefficient bank) to one event in every domain.

1. The host writes the shadow registers and the shadow coefficient banks.
   Shadow bank writes are refused while a commit is pending, and the host
   must see the last write's completion before it commits.
2. The host writes 1 to COMMIT. The commit is refused, and COMMIT_STATUS bit
   1 is set, when a commit is still pending or when the thresholds are out of
   order. A refused commit changes nothing.
3. Otherwise the shadow set is copied into a staged set, and a target event
   T is set to the current event number plus 4.
4. Each domain switches to the staged set at the first event whose number
   reaches T (``(number - T) mod 2^16 < 2^15``). A link switches its
   coefficient bank on the event number in its own frame. The algorithm
   domain switches its thresholds and fractions when it starts reading event
   T.
5. When every domain has passed T, the pending bit clears, the banks have
   swapped roles and the host may write the new shadow bank.

The staged set is held unchanged from step 3 until the pending bit clears,
so every domain samples a stable value.

Upsets
------

Every control register is held in three copies, each reloaded every cycle
from the vote of the three. A single upset in one copy is thus repaired at
the next clock edge and cannot combine with a later upset in another copy.
