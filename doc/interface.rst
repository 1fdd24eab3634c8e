==========================================================
LBM collide-and-stream engine: interface
==========================================================

.. ---------------------------------------------------------------------------
.. interface.rst : ports, packets, frames and registers
.. ---------------------------------------------------------------------------

1. Ports
========

The block's ports are listed below. Times are given against the port's
clock. All outputs are driven from registers.

================== ======= ====== ========== ====================================
 port               dir     bits   clock      function
================== ======= ====== ========== ====================================
 clk                in      1      --         core clock, 833.3 ps
 rst_n              in      1      async      core reset, active low
 ring_clk           in      1      --         ring clock, 5 ns
 ring_rst_n         in      1      async      ring reset, active low
 s_axis_tdata       in      128    clk        stream in, data
 s_axis_tvalid      in      1      clk        stream in, valid
 s_axis_tlast       in      1      clk        stream in, last beat of a packet
 s_axis_tready      out     1      clk        stream in, ready
 m_axis_tdata       out     128    clk        stream out, data
 m_axis_tvalid      out     1      clk        stream out, valid
 m_axis_tlast       out     1      clk        stream out, last beat
 m_axis_tready      in      1      clk        stream out, ready
 ring_in_data       in      8      ring_clk   ring byte in
 ring_in_frame      in      1      ring_clk   ring frame bit in
 ring_out_data      out     8      ring_clk   ring byte out
 ring_out_frame     out     1      ring_clk   ring frame bit out
 scan_en            in      1      --         scan shift enable, 0 in function
 scan_in            in      8      --         scan chain inputs
 scan_out           out     8      --         scan chain outputs
================== ======= ====== ========== ====================================

Both streams follow AXI4-Stream. A beat moves in a cycle in which valid and
ready are both high. The engine never drops ``m_axis_tvalid`` or changes
``m_axis_tdata`` while a beat waits, and the fabric must do the same on
``s_axis``.

2. Stream packets
=================

2.1 Header
----------

Every packet starts with a header beat and ends with ``tlast``. The header
fields are given below. Reserved bits are ignored.

========= ============ =========================================================
 bits      field        meaning
========= ============ =========================================================
 3:0       opcode       0 no operation, 1 load populations, 2 load neighbors,
                        3 unload populations, 15 reset marker (output only)
 4         copy         population copy, for opcodes 1 and 3
 25:16     first        first word
 42:32     count        number of words
========= ============ =========================================================

The packets are listed below. A population word is 64 bits and a neighbor
word is 128 bits.

========= ========================== ==========================================
 opcode    packet                     payload
========= ========================== ==========================================
 0         no operation               none, the header carries ``tlast``
 1         load populations           ceil(count/2) beats, word first+2j in
                                      bits 63:0 and first+2j+1 in bits 127:64
                                      of payload beat j
 2         load neighbors             count beats, one neighbor word each
 3         unload populations         none, the header carries ``tlast``
========= ========================== ==========================================

Population words are numbered as in the memory map of the specification
(word ``5*s + k`` of slot ``s``), 0 to 1019, with ``first + count`` at most
1020. Neighbor words are numbered ``2*s + m``, where ``m`` = 0 selects word
``s`` of NBR0 and ``m`` = 1 word ``s`` of NBR1, 0 to 511, with
``first + count`` at most 512. For an odd count the upper half of the last
payload beat is ignored.

An unload is answered on ``m_axis`` by a copy of its header beat, reserved
bits included, followed by ceil(count/2) data beats laid out as in a load,
with ``tlast`` on the last beat. For an odd count the upper half of the last
data beat is zero. Unload responses leave in the order of their requests.

A load stores every bit that it carries, bits 63:48 of a node's word 4 (the
pad population 19) included, and an unload returns the stored bits. A step
writes the pad as zero. The count and range checks apply to opcodes 1 to 3
only, so a no-operation header ignores its other fields.

2.2 Malformed packets
---------------------

A malformed packet sets STATUS.error. The cases and their outcomes are given
below.

================================================ ==============================
 case                                             outcome
================================================ ==============================
 opcode 4 to 15, count of 0, range exceeded,      nothing written or sent,
 or ``tlast`` missing on a header that needs it   beats dropped through
                                                  ``tlast``
 ``tlast`` before the last payload beat           the received words are
                                                  written, the packet ends
 no ``tlast`` on the last payload beat            all words written, later
                                                  beats dropped through
                                                  ``tlast``
================================================ ==============================

2.3 Packets, steps and resets
-----------------------------

Packets are served only while no step runs. ``s_axis_tready`` is low from
the cycle in which the core accepts a start until the step is done, so a
packet offered during a step waits. When the port is idle at the start, it
is low for STEP_CYCLES[15:0] + 2 cycles. A start that reaches the core during a
packet waits until the packet's last input beat has been taken and, for an
unload, its last read has been issued. Response beats already read may leave
during the step.

After a core reset the stream port drops input beats up to and including the
first beat with ``tlast``, and sends one reset-marker beat (opcode 15, all
other bits 0) with ``tlast`` before any other output. The marker is queued
in the first cycle after the core reset ends and leaves as soon as
``m_axis_tready`` allows, without waiting for the no-operation packet. The
fabric must send a
one-beat no-operation packet first after every core reset, once ``rst_n``
has risen. The reset acts within three ``clk`` cycles after ``rst_n``
falls, and a beat taken in those cycles counts as part of the cut packet. That packet either
ends the cut packet's tail or is dropped itself, so the next packet is
decoded from its header. The marker closes an unload response that the reset
cut.

3. Register ring
================

3.1 Frames
----------

The ring moves one byte per ``ring_clk`` cycle. ``ring_in_frame`` is high on
every byte of a frame and low for at least one cycle between frames. Each
engine forwards every byte and its frame bit with one cycle of delay. The
bytes of a frame are given below.

======== ==================================================================
 byte     content
======== ==================================================================
 0        hop count
 1        bit 7 write (1) or read (0), bits 6:4 ignored, bits 3:0
          register address
 2 ...    data, least significant byte first, as many bytes as the
          register is wide (STEP_CYCLES: two to four, section 3.2)
======== ==================================================================

An engine that receives a hop count other than 0 forwards the frame with the
hop count less one and is not addressed. An engine that receives a hop count
of 0 executes the access and forwards the hop count as 255. For a read, the
addressed engine replaces the data bytes with the register's bytes as they
pass, from a copy of the whole register taken at byte 1, so a wide register
is never torn. A write is committed in the cycle after the frame bit falls,
and only if all its data bytes arrived inside the frame. A frame cut short,
with fewer data bytes than the register's least width (two for STEP_CYCLES,
the full width for the others), is dropped and sets STATUS.error, read or
write, whatever the register. Bytes past the register's width are forwarded
unchanged and ignored. An access to an unknown register address sets
STATUS.error, and a read returns zero in every data byte. A complete write
to a read-only register (STATUS, MOMENTUM, STEP_CYCLES) is ignored without an
error, and CTRL reads as zero.

A ring reset acts within three ``ring_clk`` cycles after ``ring_rst_n``
falls and ends at the second ``ring_clk`` edge after it rises; a frame whose
first byte comes at the third edge or later is taken. A frame whose first
byte is sampled at the first or second edge is neither taken nor forwarded,
so it is also lost to every engine downstream. After a ring reset an engine
takes a frame only if its first byte follows a cycle with ``ring_in_frame``
low, which may lie within the reset. The tail of a frame whose head arrived
during the reset is neither taken nor forwarded.
While the ring side is in reset ``ring_out_frame`` and ``ring_out_data`` are
low.

3.2 Registers
-------------

The registers are listed below.

====== ============ ======= ======== ====================================================
 addr   name         bytes   access   content
====== ============ ======= ======== ====================================================
 0      CTRL         1       W        bit 0 start, bit 1 error clear, bits 7:2 ignored,
                                      reads 0
 1      STATUS       1       R        bit 0 busy, bit 1 done, bit 2 error, bit 3 cur
 2      NODES        1       RW       fluid nodes of the next step, reset 0
 3      OMEGA        2       RW       relaxation rate, u16 with 14 fraction bits, reset 0
 4      FORCE        2       RW       body force g, s16 with 18 fraction bits, reset 0
 5      MOMENTUM     5       R        s40 sum of ux of the step last seen done, reset 0
 6      STEP_CYCLES  4       R        of the step last seen done: bits 15:0 core cycles
                                      from start to done, bits 31:16 replay cycles,
                                      each saturating at 65535, reset 0
====== ============ ======= ======== ====================================================

STEP_CYCLES grew from two bytes to four in release 1.2.1. Bits 31:16 count
the step's cycles in which the bank arbiter replayed a read after a conflict
(specification, section 5.6). A read frame of STEP_CYCLES is complete with
two data bytes, as before, so a host that reads only bits 15:0 sees no
error; with three or four data bytes the engine also replaces the third and
fourth with bits 23:16 and 31:24. Both fields are copied from the core
together with MOMENTUM, so they always belong to the same step.

MOMENTUM and STEP_CYCLES hold the results of the step that the host last saw
done. Each STATUS read addressed to the engine that finds done set copies
that step's results into both registers, at byte 1, where the frame takes
its own copy of STATUS, and the registers keep them until the next STATUS
read that finds done set. Since an accepted start clears done, the next
step's results reach the registers only through a STATUS read that shows
its done. A host that has seen a step done therefore reads that step's
results however soon the next step ends and however late its reads arrive on
the ring. A host that reads the results without first reading STATUS with
done set gets those of the last step whose done it saw, or zero after a ring
reset.

STATUS.busy is high while a start is outstanding or held, while the core is
running a step or is in reset, and after a ring reset until the start
handshake is idle. STATUS.done is set when the ring side has seen the
step's acknowledge, with the core's results held for the copy, and busy is
low from then on until a start is
accepted or the core is reset; done stays set through a core reset. A start
written after done reads high is therefore accepted. If the handshake of the
last step has not yet returned to idle, the start is held and issued as soon
as it has. A start reaches the core 4 ``clk`` cycles after the ring cycle of
its commit, and a held start 9 to 17 ``clk`` cycles after it (specification,
section 6.3). Done is cleared when a start is accepted. STATUS.error is sticky. STATUS.cur
gives the copy that the next step reads, and is valid while busy is low. All
bits are 0 after a ring reset, except busy, which stays high until the core
is seen idle.

4. Outcomes where requests meet
===============================

The table gives the outcome, or states that the order is free, wherever two
requests can meet on one resource.

=================================================== ==============================================
 case                                                outcome
=================================================== ==============================================
 two reads on one bank in a cycle                    the older node's lowest-numbered population
                                                     wins, the other is replayed next cycle
 a full write queue against reads on its bank        the write wins
 a one-word write queue against reads                the older node's reads win, the write wins
                                                     over the newer node's reads
 start during a packet                               the step waits for the packet's end
 packet during a step                                the packet waits (``s_axis_tready`` low)
 start written while busy                            refused, STATUS.error set, nothing else
 start with NODES of 0 or above 192                  refused, STATUS.error set
 NODES, OMEGA or FORCE written during a step         stored, used by the next start only
 MOMENTUM or STEP_CYCLES read while busy             the values of the step last seen done
 next step done before the last step's results       the last step's results, until a STATUS
 are read                                            read finds the next step's done
 a frame cut short                                   dropped, STATUS.error set
 error clear and a new error in one frame or cycle   the clear acts first, the new error is set
 start and error clear in one CTRL write             the clear acts first, a refused start sets
                                                     the error again
 neighbor number of 204 or more on a fluid link      taken as solid, STATUS.error set
 core reset during a step                            step ends, outstanding start dropped,
                                                     STATUS.error set
 ring reset during a step                            step runs to its end without done, next
                                                     start accepted once the core is idle
 unload responses and later loads                    in order of the packets
=================================================== ==============================================
