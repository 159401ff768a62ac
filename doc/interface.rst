Sorter interface
================

SPI protocol
------------

The SPI port is a slave in mode 0 (SCK idle low, data sampled on the rising
edge), most significant bit first, with SCK up to 10 MHz. It is oversampled on
``clk_hk`` (50 MHz). A transfer is 56 SCK cycles while ``spi_cs_n`` is low.

=========================================  ========
Timing                                     Minimum
=========================================  ========
SCK high, SCK low                          50 ns
``spi_cs_n`` fall to first rising SCK edge  50 ns
last falling SCK edge to ``spi_cs_n`` rise  50 ns
``spi_cs_n`` high between transfers        100 ns
=========================================  ========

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
active copies) is selected in that domain and answers within about 31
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
                                                  all links, bit 5 measure
                                                  the read point again; each
                                                  a pulse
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
0x000A   READ_MARGIN         RW      4            bits 7:0 read point margin
                                                  M in ``clk_alg`` cycles, 2
                                                  to 20
=======  ==================  ======  ===========  ============================

STATUS bits: 0 reference present, 1 left forwarded clock present, 2 right
forwarded clock present, 3 ULC PLL locked, 4 URC PLL locked, 5 ``clk_alg``
phase aligned, 6 all links aligned, 7 busy, 8 read point valid.

Busy is high while any of bits 0 to 6 and 8 is clear, or while the free
readout slots are at or below BUSY_LEVEL. A measurement of the read point
that keeps R therefore raises busy only while a link is not aligned.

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
After a ``clk_alg`` reset the active copies show the staged set at once.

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
0x0020   ACCEPT_LATENCY      RW      4            bits 3:0 accept latency
                                                  in events, 2 to 8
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
                                       width of the widest run of clean taps,
                                       bit 16 aligned (see below)
0x00A0   MAP_CORRECTED         RW      single-bit errors corrected in map reads
0x00A1   MAP_UNCORRECTABLE     RW      double-bit errors detected in map reads
0x00A2   COEFF_CORRECTED       RW      single-bit errors corrected in coefficient
                                       reads, all units
0x00A3   COEFF_UNCORRECTABLE   RW      double-bit errors in coefficient reads
0x00A4   FIFO_SLIPS            RW      events with a link head not at R
0x00A5   FIFO_CORRECTED        RW      single-bit errors corrected in link FIFO
                                       reads, all links
0x00A6   FIFO_UNCORRECTABLE    RW      double-bit errors in link FIFO reads
0x00A7   LIST_CORRECTED        RW      single-bit errors corrected in lane list
                                       reads
0x00A8   LIST_UNCORRECTABLE    RW      double-bit errors in lane list reads
0x00B0   READOUT_DROPS         RW      events not stored for lack of a slot
0x00B1   READOUT_ORPHANS       RW      undecided slots released by a newer
                                       decision
0x00B2   DECISIONS_DROPPED     RW      decisions that matched no slot
0x00B3   LATENCY_REJECTS       RW      events rejected without a sample at a
                                       latency change
0x00B4   PACKETS_SENT          RW      UDP packets sent
0x00B5   READOUT_CORRECTED     RW      single-bit errors corrected in buffer
                                       reads by the MAC
0x00B6   READOUT_UNCORRECTABLE RW      double-bit errors in buffer reads by
                                       the MAC
0x00B7   COLUMNS_MISSING       RW      stores closed with a column missing
0x00B8   ACCEPTS               RW      decisions that accepted a stored event
0x00C0   SCRUB_COEFF_FIXED     RW      coefficient words written back corrected
0x00C1   SCRUB_COEFF_ERRORS    RW      double-bit coefficient words found
0x00C2   SCRUB_COEFF_PASSES    RW      completed passes over the 32 RAMs
0x00C3   SCRUB_BUFFER_FIXED    RW      buffer words written back corrected
0x00C4   SCRUB_BUFFER_ERRORS   RW      double-bit buffer words found
0x00C5   SCRUB_BUFFER_PASSES   RW      completed passes over the buffer
=======  ====================  ======  ============================================

The ends of the 128-tap range can cut the run of clean taps, so the width
can be that of part of the eye (pin and clock plan, Input delay).

EYE shows tap 0 and width 0 from the moment a link's delay is reloaded for a
scan until the side's eye-scan engine hands the link its centre, and before
that keeps the last values with bit 16 clear. The tap and width are plain
status registers, not triplicated, so an upset shows a wrong value until the
next scan and moves no tap.

A counter adds every event of its kind, also when several units report in
one cycle. Read counters count each corrected read, so one upset in a word
that is read several times before it is rewritten or scrubbed counts once
per read. The scrub counters count each word repaired, once.

Readout
^^^^^^^

The readout registers are RW and triplicated. The address, IP and port
registers take effect at the first packet whose header is loaded about
300 ns after the write, each register on its own, so the two registers of a
MAC address can take effect in different packets. The readout counters
(0x00B0 to 0x00B8 and 0x00C3 to 0x00C5) answer within about 16 ``clk_hk``
cycles of the request. A MAC address register holds the first two bytes of
the address in its high register, byte 0 in bits 15:8.

=======  ==================  ======  ===========  ============================
Address  Name                Access  Reset        Content
=======  ==================  ======  ===========  ============================
0x0030   READOUT_CONTROL     RW      0            bit 0 releases the PHY reset
                                                  (``phy_reset_n``)
0x0031   BUSY_LEVEL          RW      9            busy while free slots are at
                                                  or below this number, bits
                                                  4:0; L + R + 3 at accept
                                                  latency L
0x0032   SOURCE_MAC_HIGH     RW      0x0000_0200  bits 15:0
0x0033   SOURCE_MAC_LOW      RW      0x0000_0001  bits 31:0
0x0034   DEST_MAC_HIGH       RW      0x0000_FFFF  bits 15:0
0x0035   DEST_MAC_LOW        RW      0xFFFF_FFFF  bits 31:0
0x0036   SOURCE_IP           RW      0xC0A8_0002  IPv4 address
0x0037   DEST_IP             RW      0xC0A8_0001  IPv4 address
0x0038   UDP_PORTS           RW      0xC350_C350  bits 31:16 source, 15:0
                                                  destination
0x0039   MDIO                RW      0            see below
0x003A   READOUT_STATUS      RO                   bits 4:0 free slots, bits
                                                  12:8 fewest free slots from
                                                  the last read to this one,
                                                  both included
=======  ==================  ======  ===========  ============================

A write to MDIO starts one clause 22 management frame at 2.5 MHz on
``mdc``: bit 31 read (1) or write (0), bits 25:21 PHY address, bits 20:16
register, bits 15:0 write data. A read returns bit 31 busy and, in bits
15:0, the data of the last read frame. A write while busy is ignored.

Accept input
------------

The upstream trigger answers each output frame. The accept for event n is
the level of ``accept`` sampled once, 75 ``clk_alg`` cycles (1 µs) after the
first cycle of the output frame of event n + L, where L is the accept latency
(ACCEPT_LATENCY, 2 to 8 events). The trigger must hold ``accept`` steady from
0.5 µs to 1.5 µs after the first header bit of that frame leaves
``obj_data``. The latency change at a commit follows the readout protocol
(Accept latency change).

An event gets no decision when its own output frame or the frame of event
n + L is not sent, for example while R moves, after a ``clk_alg`` reset or
while the reference is lost. Its readout slot is then released without a
packet by a later decision and counted in READOUT_ORPHANS.

Readout packets
---------------

Each accepted event leaves as two UDP/IPv4 packets on RGMII, the left side
(s = 0) first, with the interframe gap between them.

================  ===========  ===============================================
Field             Bytes        Content
================  ===========  ===============================================
preamble, SFD     8            seven 0x55, then 0xD5
destination MAC   6            DEST_MAC
source MAC        6            SOURCE_MAC
EtherType         2            0x0800
IPv4 header       20           version 4, IHL 5, DSCP 0, total length 1,324,
                               identification = packet sequence number, flags
                               don't fragment (0x4000), TTL 64, protocol 17,
                               header checksum, SOURCE_IP, DEST_IP
UDP header        8            ports from UDP_PORTS, length 1,304, checksum 0
event header      16           see below
towers            1,280        640 words, see below
FCS               4            CRC-32 of destination MAC to the last tower
                               byte, least significant byte first
================  ===========  ===============================================

The UDP checksum is sent as zero, which IPv4 allows and which tells the
receiver that no checksum was computed. All multi-byte fields are sent most
significant byte first, except the FCS. At least 12 idle byte times separate
two frames.

Event header:

=====  =====  ================================================================
Byte   Width  Content
=====  =====  ================================================================
0      2      0x4C31
2      2      event number
4      1      side s
5      1      bits 3:0 column k missing, bit 4 a double-bit error in a word of
              this packet
6      2      packet sequence number, counted from the last ``clk_eth``
              reset
8      4      link status word of the event
12     4      zero
=====  =====  ================================================================

Tower word t (0 to 639) is the tower at eta ``20s + t div 32`` and phi
``t mod 32``, sent as its raw EM byte and then its raw hadronic byte, as
received on the links before calibration. The words of a missing column are
zero. The words of a link that is not aligned for the event are free, and the
link status word marks that link bad.

RGMII transmit
  ``rgmii_txd`` carries bits 3:0 of a byte on the rising edge of ``clk_eth``
  and bits 7:4 on the falling edge. ``rgmii_tx_ctl`` carries TX_EN on the
  rising edge and TX_EN XOR TX_ER on the falling edge. ``rgmii_txc`` is
  ``clk_eth90``, 2 ns after the data edges, so a PHY without its own transmit
  delay sees each bit centred. A clock-domain reset of ``clk_eth`` ends a
  packet at once, with a bad FCS.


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
   1 is set, when a commit is still pending, when the thresholds are out of
   order, while the event number is not yet taken from the frames (from
   power-up or a ``clk_alg`` reset until the first event read after the read
   point becomes valid has taken its number offset, and again while the
   offset is measured anew), or while STATUS bit 8 is clear. A refused commit
   changes nothing, and the host repeats it once STATUS bit 8 is set.
3. Otherwise the shadow set is copied into a staged set, and a target event
   T is set to the current event number plus 4.
4. Each domain switches to the staged set at the first event whose number
   reaches T (``(number - T) mod 2^16 < 2^15``). A link switches its
   coefficient bank on the event number in its own frame. The algorithm
   domain switches its thresholds and fractions when it starts reading event
   T.
5. When every domain has passed T, the pending bit clears, the banks have
   swapped roles and the host may write the new shadow bank. The algorithm
   domain has passed T two events after it reads event T, and at a change of
   the accept latency not before the decision for event T − 1 has left. A
   link side has passed T when every one of its units reports the new bank.
   A domain held in reset counts as passed.

The staged set is held unchanged from step 3 until the pending bit clears,
so every domain samples a stable value.

Upsets
------

Every control register is held in three copies, each reloaded every cycle
from the vote of the three. A single upset in one copy is thus repaired at
the next clock edge and cannot combine with a later upset in another copy.
