.. ----------------------------------------------------------------------
.. interface.rst
.. cortes-teq ports, registers and outcomes
.. ----------------------------------------------------------------------

==============================
cortes-teq interface
==============================

1 Ports
=======

Every port has a register at the block boundary. The ports are listed
below by interface.

===============  =====  ======  =====  ===========================================
port             dir    width   clock  function
===============  =====  ======  =====  ===========================================
clk              in     1       -      core clock, 850 MHz
rst_n            in     1       -      core reset, active low, asynchronous assert
pclk             in     1       -      APB clock, 100 MHz, asynchronous to clk
presetn          in     1       -      APB reset, active low, asynchronous assert
smp_valid        in     1       clk    sample word valid
smp_first        in     1       clk    word is a block header
smp_data         in     40      clk    sample word
smp_ready        out    1       clk    sample word accepted when valid and ready
dec_valid        out    1       clk    decoded word valid
dec_first        out    1       clk    word is a decoded-block header
dec_last         out    1       clk    last word of a decoded block
dec_data         out    32      clk    decoded word
dec_ready        in     1       clk    decoded word taken when valid and ready
paddr            in     12      pclk   APB address (bytes; bits 1:0 ignored)
psel             in     1       pclk   APB select
penable          in     1       pclk   APB enable
pwrite           in     1       pclk   APB write
pwdata           in     32      pclk   APB write data
prdata           out    32      pclk   APB read data
pready           out    1       pclk   APB ready
pslverr          out    1       pclk   APB error, valid with pready
irq              out    1       pclk   interrupt, active high level
scan_en          in     1       -      scan shift enable
test_mode        in     1       -      test mode (clock gates open, reset bypass)
scan_in          in     32      -      scan chain inputs
scan_out         out    32      -      scan chain outputs
===============  =====  ======  =====  ===========================================

2 Sample stream
===============

A word moves on a rising clk edge where ``smp_valid`` and
``smp_ready`` are both 1. ``smp_ready`` may fall at any word, and the
sender holds the word until it is taken. A block is 157 words, and its
header carries ``smp_first`` = 1 (format in the specification, section
3.1).

- ``smp_ready`` is 0 while both sample buffers hold blocks, while the
  memory BIST runs and while rst_n is asserted.
- After rst_n is released, words are discarded until one with
  ``smp_first`` = 1 arrives. Whether these words set ``stream_error``
  is free.
- A word with ``smp_first`` = 1 inside a block discards the partial
  block and starts a new one. A word without it where a header is
  expected is discarded. Both set the ``stream_error`` interrupt.
- ``smp_ready`` falls in the cycle in which rst_n is asserted (it is
  gated by the synchronizer's asynchronous output), so no word is taken
  from that edge on.

3 Decoded-bit stream
====================

Each block gives one header word (``dec_first`` = 1) and then
``ceil(K / 32)`` data words, the last with ``dec_last`` = 1. Bit ``k``
of the block is bit ``k mod 32`` of data word ``k div 32``. The rest of
the last word is 0.

===========  ================================================
header bits  content
===========  ================================================
7:0          block tag
9:8          configuration set
10           modulation (0 16QAM, 1 32QAM)
11           0
23:12        K
31:24        0
===========  ================================================

A word moves on a rising clk edge where ``dec_valid`` and ``dec_ready``
are both 1. ``dec_valid`` and the word (``dec_first``, ``dec_last``,
``dec_data``) stay until the word is taken. ``dec_valid`` is 0 in the
cycle after a transfer, so at most one word moves every two cycles.
``dec_ready`` may be 0 or 1 in any cycle, whatever ``dec_valid`` is.

``dec_valid`` is 0 while rst_n is asserted, and falls in the cycle of
the assertion. A block cut off by a core reset has no ``dec_last``. The
receiver drops an unfinished block when it sees ``dec_first``.
``dec_ready`` = 0 stalls the copy phase without loss.

4 APB registers
===============

Register accesses take two wait states. Accesses to core-side
resources (table, BIST, memory read) wait for a handshake with the core
and take up to 16 pclk cycles. Byte addresses are listed below. Unused
addresses read 0 and ignore writes. Write-only registers and bits
outside the fields read 0.

========  ===========  ====  ==============================================================
address   name         type  fields
========  ===========  ====  ==============================================================
0x000     ID           RO    31:16 0xC7E0, 7:0 LANES
0x004     STATUS       RO    6:0 status bits (table below)
0x008     IRQ_STATUS   W1C   0 block done, 1 BIST done, 2 stream error
0x00C     IRQ_ENABLE   RW    2:0 enables for IRQ_STATUS
0x010     BIST_START   WO    writing 1 to bit 0 starts the BIST (core-side)
0x014     BIST_FAIL    RO    11:0 one bit for each macro (table 5), valid when BIST done
0x020     TABLE_ADDR   RW    7:0 word address in u_ilv_ram; +1 after each TABLE_WRITE
0x024     TABLE_DATA0  RW    table word bits 31:0
0x028     TABLE_DATA1  RW    bits 63:32
0x02C     TABLE_DATA2  RW    bits 95:64
0x030     TABLE_DATA3  RW    bits 127:96
0x034     TABLE_WRITE  WO    any write stores TABLE_DATA at TABLE_ADDR (core-side)
0x040     MEM_ADDR     WO    3:0 macro (table 5), 15:8 word; reads that word (core-side)
0x044     MEM_DATA0    RO    word bits 31:0 of the last MEM_ADDR read
0x048     MEM_DATA1    RO    bits 63:32
0x04C     MEM_DATA2    RO    bits 95:64
0x050     MEM_DATA3    RO    bits 127:96
0x100     SET0_CTRL    RW    0 valid, 1 table loaded, 3:2 outer iterations - 1,
                             7:4 dshift
0x104     SET0_CODE    RW    11:0 K, 23:16 table base word
0x108     SET0_RATE    RW    13:0 rm_step = floor(4096 (3 K + 12) / N), the step over all
                             mother positions with 12 fraction bits
0x10C     SET0_JP1     RW    11:0 j_p1, the first transmitted bit whose mother position is
                             at least K, or N where there is none
0x110     SET0_JP2     RW    11:0 j_p2, the same for 2 K
0x114     SET0_JTAIL   RW    11:0 j_tail, the same for 3 K
0x120     SET1_*       RW    as set 0, at 0x120 to 0x134
0x140     SET2_*       RW    as set 0, at 0x140 to 0x154
0x160     SET3_*       RW    as set 0, at 0x160 to 0x174
========  ===========  ====  ==============================================================

The STATUS bits are listed below.

===  ===========================  ==============================================================
bit  name                         reads 1
===  ===========================  ==============================================================
0    core in reset                from the assertion of rst_n until its release has crossed to
                                  pclk
1    core idle                    while no block is running or waiting and no BIST runs (a
                                  partial block in a sample buffer and decoded words not yet
                                  taken do not count)
2    block running                from the block's clear phase until its last decoded word
                                  enters the two-word output queue
3    block waiting for its set    while a block waits for a valid, loaded set, and also for the
                                  few cycles in which each block's set is copied
4    BIST busy                    while the BIST runs
5    BIST done                    from the end of the BIST until the next start or rst_n
6    BIST fail                    while bit 5 is 1 and a macro failed (BIST_FAIL not 0)
===  ===========================  ==============================================================

A BIST_START write with bit 0 = 0 has no effect. The BIST takes 2,564
clk cycles from its start in the core to BIST done. These are 256
cycles for each of the two March elements with one operation, 512 for
each of the four that read and write each address, and 4 cycles for the
last compares. The core starts the BIST 3 to 4 pclk cycles before its
BIST_START write completes, so at 850 MHz and 100 MHz BIST done is set
in the core 2,530 to 2,539 clk cycles after the completion, and reaches
STATUS bit 5 within 2 more pclk cycles.

All fields reset to 0 on presetn, except SETn_CTRL bits 3:2, which reset
to 3 (four iterations). A set is used with one modulation, which sets
``N`` for ``rm_step`` and the ``j`` fields. Software computes the four
fields from ``K`` and ``N`` (specification, section 6): transmitted bit
``j`` carries mother position ``(j rm_step) >> 12``, every position of
the ``3 K + 12`` alike, and bits below ``j_p1`` are the systematic
bits sent. ``rm_step`` is at most 13,585 and fits its field.
K must lie in the accepted range of its modulation, 615 to 2,048 for
16QAM and 770 to 2,048 for 32QAM, and the table region (base and
``ceil(K / 11)`` words) must lie inside the 256 words and hold a
permutation of 0 to ``K`` - 1. Other tables give free results.

5 Macro numbers
===============

The macro numbers used by BIST_FAIL and MEM_ADDR are listed below.
Macro numbers 12 to 15 read 0, and a word past a macro's depth reads
the word at its address modulo the depth. Bits above a macro's width
read 0. Bits 63:56 of ``u_ext_ram0`` and ``u_ext_ram1``, bits 63:40 of
``u_sys_ram``, ``u_par1_ram`` and ``u_par2_ram`` and bits 127:112 of
``u_apr_ram`` are undefined. ``u_ilv_ram`` keeps all 128 bits of a
table word.

=====  ===========  =====  ===========
no.    instance     no.    instance
=====  ===========  =====  ===========
0      u_smp_ram0   6      u_ext_ram1
1      u_smp_ram1   7      u_apr_ram
2      u_sys_ram    8      u_ilv_ram
3      u_par1_ram   9      u_fwd_ram
4      u_par2_ram   10     u_win_ram0
5      u_ext_ram0   11     u_win_ram1
=====  ===========  =====  ===========

6 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is
given below. A refused core-side access completes with ``pslverr`` = 1
and has no effect.

======================================================  ==============================================
case                                                    outcome
======================================================  ==============================================
TABLE_WRITE into the region of the running block        refused
TABLE_WRITE into the region of a waiting block          accepted; the block starts once its set is
                                                        valid and loaded, at its next poll (64 cycles)
SETn_CTRL loaded bit set while a block waits on set n   the block starts at its next poll
SETn registers written while a block runs on set n      accepted; the running block keeps the copy
                                                        taken at its start
BIST_START while a block runs, waits, or a sample       refused
buffer holds a word
BIST_START while the BIST runs                          refused
BIST running                                            ``smp_ready`` = 0; TABLE_WRITE and MEM_ADDR
                                                        refused; at the end every loaded bit is cleared
MEM_ADDR while a block runs                             refused
MEM_ADDR while idle or while a block waits for its set  MEM_DATA holds the word at completion
a block waiting for its set                             later blocks wait behind it, and blocks start
                                                        in arrival order
two APB accesses                                        APB has one access at a time
a sample word and a header mid-block                    stream section 2
dec_ready = 0                                           the copy phase stalls, no bit is lost
======================================================  ==============================================

7 Resets
========

Each domain's reset alone has the effect below. A reset is asserted
asynchronously and released through a two-flop synchronizer in each
domain that sees it.

===========================  ===========================================================
while rst_n is asserted      outcome
===========================  ===========================================================
sample and decoded streams   ``smp_ready`` = 0 and ``dec_valid`` = 0 from the assertion cycle
core state                   block and buffers stopped and cleared; SRAM contents kept
BIST                         a running BIST stops without BIST done and clears every loaded
                             bit; STATUS bits 5 and 6 read 0
APB registers                keep their values; STATUS bit 0 reads 1
core-side APB accesses       complete with ``pslverr`` = 1 and no effect
===========================  ===========================================================

===========================  ===========================================================
while presetn is asserted    outcome
===========================  ===========================================================
APB                          ``pready`` = 0 from the assertion cycle; ``irq`` = 0
APB registers                reset; every set becomes invalid and unloaded
core                         finishes the running block with the copy taken at its start;
                             a waiting block waits for a valid, loaded set
===========================  ===========================================================

The pclk domain sees rst_n through its own synchronizer, which is set
asynchronously, so even a short pulse is seen. An access starts in its
first cycle with ``penable`` = 1 and is in flight until ``pready``
rises. The windows at each edge are listed below, and either stated
outcome is correct inside its window.

==========================================================  ====================================
event                                                       outcome
==========================================================  ====================================
core-side access in flight when rst_n falls                 completes with ``pslverr`` = 1;
                                                            whether it took effect is free
core-side access that starts within 3 pclk cycles after     may complete with ``pslverr`` = 1
rst_n rises                                                 and no effect
core-side access that starts 3 or more pclk cycles after    normal
rst_n rises
first sample word after rst_n rises                         taken when ``smp_first`` = 1
                                                            (``smp_ready`` rises within 4 clk
                                                            cycles)
register access with its setup cycle in the first pclk      ``pready`` = 1 by the fourth pclk
cycle after presetn rises                                   cycle of the access, counting its
                                                            setup cycle as the first
event in the first 3 pclk cycles after presetn rises        may be lost
==========================================================  ====================================

8 Interrupt
===========

``irq`` is 1 while an IRQ_STATUS bit whose IRQ_ENABLE bit is 1 is set.
``block done`` is set when a block's last decoded word has been taken,
``BIST done`` when the BIST ends and ``stream error`` on a stream fault
(section 2). An event is in IRQ_STATUS within 4 pclk cycles and on
``irq`` within 5, and a stream fault within 7 and 8.
