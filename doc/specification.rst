=========================
Aitne-XTS specification
=========================

Aitne-XTS is one write-path slice of an SSD controller. Host sectors of 4,096 bytes, each followed by
8 bytes of T10 protection information (PI), arrive on a 256-bit valid/ready stream in clk_core. The
block checks the host guard and reference tag unless the application tag is the escape value, encrypts
the sector data with XTS-AES-256 and sends the ciphertext with a new PI on a 128-bit stream in
clk_media to the media write buffer. One status word for every sector goes back to the command manager
in clk_core. The block is built flat, as the single level ``aitne_xts``, in ASAP7 at 1.0 GHz at the SS
corner.

The ports, packet formats, bit layouts and status codes are given in the interface specification, and
the placement of every key bit in the key-store map.


Function
========

Each sector is one XTS data unit of 256 blocks. Block j of a sector is encrypted as
C = AES-256-Enc(K1, P xor T\ :sub:`j`) xor T\ :sub:`j`, where T\ :sub:`0` = AES-256-Enc(K2, D), D is the
drive LBA of the sector and each following tweak is the previous one multiplied by alpha (IEEE Std 1619,
Sections 5.2 and 5.3). Ciphertext stealing is not needed, because sectors are whole blocks. The block
performs no key expansion. The host loads each expanded key schedule (15 round keys of FIPS 197,
Section 5.2) with a configuration packet.

The drive LBA is the host reference tag plus the reference-tag offset of the command's namespace entry.
A namespace table of 16 entries gives each namespace its key slot (one of 32) and its offset. The host
guard (CRC-16 T10-DIF, SBC-3, Section 4.22.4) is checked over the plaintext and the reference tag
against the value expected from the command header. Neither is checked for a sector whose application
tag is 0xFFFF, the escape value of Type 1 protection (SBC-3, Section 4.22). The new PI carries a guard
computed over the ciphertext, the drive LBA as reference tag and the host application tag. A failing
sector is still written, with its new guard inverted, and its status word names the fault.

A command may end inside a sector on a block boundary. The rest of that sector then comes with a later
command on the same tag (a continuation), and the sector's running state is parked in between.

.. list-table:: Performance
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - limit
     - by design
   * - sustained sector period, core cycles
     - 900
     - 771 within a command; 3 more at each new command (774 for back-to-back one-sector commands)
   * - resume latency, core cycles (see `Resume latency`_)
     - 6
     - 4 to 6

At 771 cycles a slice carries 4,096 bytes every 771 ns (774 ns for one-sector commands). The four
slices of the controller then carry about 21 GB/s against the 18 GB/s that the controller needs.


Data path
=========

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - instance
     - module
     - job
   * - u_parser
     - xts_ingress_parser
     - Registers the port, frames packets and checks each against ingress_last, removes the PI
       interleave and realigns the data to two blocks a beat, resolves the namespace entry once at
       each write header, decodes configuration packets, reads the context at a continuation header.
   * - u_cmdq
     - xts_command_queue
     - Carries each command's resolved fields (tag, key slot, drive LBA and expected reference tag of
       the first sector, length) to the injector, so that no later unit reads the namespace table.
       Depth 8, with a queue of 8 end records beside it.
   * - u_staging
     - xts_staging_buffer
     - FIFO of 256 beats (8 KB, two sectors) in four 256x64 macros side by side. Bypassed when empty.
   * - u_guard
     - xts_guard_checker
     - CRC-16 over the plaintext at 32 bytes a cycle, the reference-tag compare and the escape test
       of the application tag.
   * - u_nstable
     - xts_namespace_table
     - 16 entries of key slot (5 bits) and reference-tag offset (32 bits) in flops.
   * - u_context
     - xts_context_store
     - One 64x256 macro with one park word per command tag, the 64 parked flags in flops and the
       park register.
   * - u_tweak
     - xts_tweak_unit
     - Takes T\ :sub:`0` from the ring, multiplies by alpha for each block and restores the running
       tweak on a resume.
   * - u_injector
     - xts_ring_injector
     - Forms P xor T, chooses between tweak blocks and data blocks, loads free slots against egress
       credits, writes key schedules into the key stores, owns the loaded flags and K1 generations,
       writes the park word.
   * - u_ring
     - xts_round_ring
     - Five round stages (xts_round_stage), each with its own key store (xts_key_store) of two 256x64
       macros. Ten slots in flight.
   * - u_egress
     - xts_egress_assembler
     - C = state xor T, the new guard over the ciphertext at 16 bytes a cycle, the PI beat after each
       sector, a table of 64 parked ciphertext CRCs by tag.
   * - u_fifo
     - xts_egress_fifo
     - Asynchronous FIFO of 32 entries from clk_core to clk_media with Gray pointers.
   * - u_status
     - xts_status_unit
     - One status word per sector, sent once the media side has read the sector's PI beat, and the
       status-only words in stream order.
   * - u_core_reset, u_media_reset
     - xts_reset_sync
     - One reset synchronizer per clock domain.

Every SRAM, clock gate and synchronizer is instantiated through its wrapper (xts_sram_256x64,
xts_sram_64x256, xts_clock_gate, xts_sync_cell, xts_reset_sync).


Round ring
==========

Stages and slots
----------------

Each of the five stages (s = 0 to 4) does one AES round in two cycles and has two registers. The sub
register is captured after SubBytes. The round register is captured after ShiftRows, MixColumns and
AddRoundKey, and MixColumns is bypassed on the last visit. Stage s+1 takes the round register of stage
s, and stage 0 takes that of stage 4. The ten registers thus form a loop of ten slots that advances one
register every cycle. The injector's block enters by a mux on the input of stage 4's round register,
with k0 added there. A block written into that register is said to be loaded into the stage-0 slot.

Because every block makes 14 visits, blocks leave in the order that they entered, and the egress needs no
reordering. These fields ride with every slot: valid, lap (2 bits), key slot (5), schedule (1, 0 for
the data key K1 and 1 for the tweak key K2), tweak (128), tag (6), part first, part last and sector
first.

Ring schedule
-------------

A block loaded at edge t makes visit v (1 to 14) at stage (v-1) mod 5 in lap (v-1) div 5. The key store
of that stage is read at edge t+2v-2 and its output is registered beside the stage at t+2v-1, at the
same edge as the SubBytes result. AddRoundKey uses the registered key for the round register at t+2v. k0
is read by stage 4 at t-2 with lap 2, registered at t-1 and added at t. The injector therefore picks the
block at t-2.

.. list-table:: Schedule of a block loaded at edge t
   :header-rows: 1
   :widths: 12 8 10 8 14 14 14 14

   * - step
     - stage
     - key
     - lap
     - key read
     - key register
     - sub register
     - round register
   * - load
     - 4
     - k0
     - 2
     - t-2
     - t-1
     -
     - t
   * - visit 1
     - 0
     - k1
     - 0
     - t
     - t+1
     - t+1
     - t+2
   * - visit 2
     - 1
     - k2
     - 0
     - t+2
     - t+3
     - t+3
     - t+4
   * - visit 3
     - 2
     - k3
     - 0
     - t+4
     - t+5
     - t+5
     - t+6
   * - visit 4
     - 3
     - k4
     - 0
     - t+6
     - t+7
     - t+7
     - t+8
   * - visit 5
     - 4
     - k5
     - 0
     - t+8
     - t+9
     - t+9
     - t+10
   * - visit 6
     - 0
     - k6
     - 1
     - t+10
     - t+11
     - t+11
     - t+12
   * - visit 7
     - 1
     - k7
     - 1
     - t+12
     - t+13
     - t+13
     - t+14
   * - visit 8
     - 2
     - k8
     - 1
     - t+14
     - t+15
     - t+15
     - t+16
   * - visit 9
     - 3
     - k9
     - 1
     - t+16
     - t+17
     - t+17
     - t+18
   * - visit 10
     - 4
     - k10
     - 1
     - t+18
     - t+19
     - t+19
     - t+20
   * - visit 11
     - 0
     - k11
     - 2
     - t+20
     - t+21
     - t+21
     - t+22
   * - visit 12
     - 1
     - k12
     - 2
     - t+22
     - t+23
     - t+23
     - t+24
   * - visit 13
     - 2
     - k13
     - 2
     - t+24
     - t+25
     - t+25
     - t+26
   * - visit 14
     - 3
     - k14
     - 2
     - t+26
     - t+27
     - t+27
     - t+28

After visit 14 the block is captured by the exit register at t+29 and presented to the tweak unit and
egress assembler in cycle t+30 (exit_valid). Its slot passes stage 4's sub register empty and reaches
stage 4's round register free at t+30. A slot is therefore free for a load at t when the slot that
enters stage 3's round register at t-2 is empty or holds a block on its last visit. Expressed in loads,
the slot at the load point in cycle t is held only by a block loaded at t-10 or t-20.

Every stage register takes a slot at every edge. Each key store is therefore read at most once a cycle,
and once in every cycle when the ring is full. Stages 0 to 3 hold k(s+1), k(s+6) and k(s+11) in laps 0,
1 and 2. Stage 4 holds k5, k10 and k0. Each key is stored once, at address {key slot, schedule, lap}.

Why five stages
---------------

Each block needs 15 round keys, and a stage store delivers one 128-bit word per cycle. With four stages,
as first planned, a sector of 257 ring blocks (256 data blocks and the next sector's tweak
block) needs at least 257 x 15 / 4 = 964 cycles. Because each key is stored at one stage only, every
block must enter at the same stage and hold its slot for whole laps. Fifteen stage times round up to
four laps of four, which is 32 cycles, and eight slots then give 257 x 32 / 8 = 1,028 cycles, over the
900-cycle limit. Letting blocks start at two stages would need every key stored twice (245,760 bits),
which the eight planned macros (131,072 bits) cannot hold.

With five stages, the 14 visits and the pass in which k0 is read take 15 stage times, exactly three
laps or 30 cycles. Ten slots give 257 x 30 / 10 = 771 cycles, which equals the key-read bound
257 x 15 / 5 = 771. The ring then runs full and every store is read in every cycle.

The customer's requirements (Function) give the rate as 257 x 28 / (2 x stages), which is 720 cycles at
five stages. That relation counts 14 stage times a block and leaves out the k0 read. No store-once
layout can reach it, because the 15 reads of every block come from five stores that give one read a
cycle each, which is the 771-cycle bound above. Five stages is within the accepted range of three to
five, and costs two more key macros (15 SRAM macros in all instead of 13).

Injector pacing
---------------

The injector loads at most one block every three cycles. A load at edge t forbids loads at t+1 and t+2.
Ten slots held 30 cycles each carry one block every three cycles, so the rule takes nothing
from the ring's rate, and a sector of 257 loads takes 257 x 3 = 771 cycles.

Loads spaced three cycles apart do not meet a held slot, because a slot at the load point is held
only by a load 10 or 20 cycles earlier, and neither is a multiple of three. In a sustained run the
loads fall into that pattern and fill all ten slots.

The rule also bounds the wait of a resumed block. Of three consecutive load edges x, x+1 and x+2, a
slot can be held only by a load at x-10 to x-8 or at x-20 to x-18. The rule allows at most one load in
each of those two windows, so at least one of the three slots is free. A resumed block that could be
loaded at a+4 is therefore loaded by a+6 at the latest. Because the continuation header is taken only
when the injector is idle, no load of another block competes in that window.


Sector schedule
===============

A sector needs T\ :sub:`0` before its first data block can be formed, and T\ :sub:`0` takes 30 cycles
in the ring. The injector therefore loads the next sector's tweak block (schedule 1, data D, tweak 0)
while the current sector's data is still entering. It does so as soon as the current sector has 12 or
fewer data blocks left and the next sector is known. The next sector is known when it belongs to the
same command, or when the next command in the queue is a new write. A tweak block loaded at t leaves
the ring in cycle t+30, while the 12 remaining data blocks hold the next sector's first block back to
t+39 at least, so no gap opens between the sectors of one command in a sustained run. A change of
command costs one load slot, three cycles: when a command's last block is picked at t, its end record
is taken at t+2 and the next command is popped at t+3, so that command's first block is picked at t+6.
Back-to-back one-sector commands therefore run at 774 cycles a sector, two-sector commands at about 772.

The look-ahead does not pass a key command, because the tweak must be encrypted under the key schedule
that is current when its sector runs. Nor does it pass a continuation, because a resumed sector
takes its running tweak from the park and needs no tweak block. When the next sector is not known in
time, its first block waits for its tweak block, and the sector period grows by that wait.

The tweak unit keeps the running tweak. It multiplies by alpha for each data block loaded, and a resume
replaces it with the tweak from the park. Tweak blocks are diverted to the tweak unit at the exit and
do not reach the egress.


Credits and the egress FIFO
===========================

The ring never stalls. The injector loads a block only when room for its result is already reserved:
one egress FIFO entry for a data block, two for a sector's last block (its ciphertext and the PI beat),
and one status-queue entry for each sector, taken at its last block. A tweak block takes no credit.
Credits return when the media side reads the entries. When egress_ready or status_ready is held low,
the credits run out, the injector stops loading, the staging buffer fills and ingress_ready falls. The
blocks already in the ring always find their room.

Each status entry records its FIFO position, the FIFO's write count after the entry's last beat. The
status unit extends the FIFO's 6-bit read count to 12 bits and sets the entry's released flag in the
first cycle that the read count reaches the position, which it tells from the sign of the 12-bit
difference. The flag stays set until the entry is pushed again, so a released word stays offered
however far the media side reads past it (parked parts keep flowing while status_ready is low). The
credits keep a pushed entry's position within about 32 entries of the read count, far inside the 2,048
that the sign tells apart, so the difference never reads as reached before the position is read.

A credit comes back about 42 core cycles after the load that took it. The loop is made of the 29 cycles
from load to exit register, the assembler's registers, the FIFO write, the write pointer's two-flop
synchronizer into clk_media, the read, and the read pointer's synchronizer back into clk_core. To keep
the ring at its rate, the FIFO must cover every entry loaded within one loop. At one load every three
cycles that is 42 / 3 = 14 entries, and one more for a PI beat. A FIFO that covered only the ten slots
and the exit (about 13 entries) would hold the ring to about 257 x 42 / 13 = 830 cycles a sector. The
FIFO has 32 entries, the power of two above twice the need. The margin lets the loop figure, an
estimate until the egress RTL exists, grow without slowing the ring.


Park and resume
===============

A command that ends inside a sector parks that sector on its tag. The parser sets the tag's parked flag
when it sees the command end mid-sector. The injector writes the context word once, when it loads the
part's last block, because every field is final at that moment. The ciphertext partial CRC becomes
final only when that block leaves the ring. It is therefore kept apart, in the egress assembler's table
of 64 entries by tag.

.. list-table:: Context word (fakeram7_64x256, address = tag)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [127:0]
     - running tweak, for the next block of the sector
   * - [135:128]
     - next block index (1 to 255)
   * - [151:136]
     - plaintext partial CRC
   * - [183:152]
     - expected host reference tag of the sector
   * - [188:184]
     - key slot
   * - [196:189]
     - K1 generation of the key slot at the park
   * - [228:197]
     - drive LBA of the sector
   * - [232:229]
     - worst status code of the sector's parts so far (3 or 4, else 0)
   * - [255:233]
     - zero

The parked flags are flops with reset, because the macro's contents are undefined after power-up. The
context store also holds the last park word and its tag in a park register. A context read of that tag
is answered from the register, so a resume that follows its park closely does not depend on the macro
write.

A continuation header is taken into the parser's port buffer like any other beat, because
ingress_ready cannot depend on the beat offered in the same cycle. The parser then holds
ingress_ready low until the injector is idle and the parser's pipeline, the staging buffer, the command
queue and the end-record queue are empty. This continuation throttle guarantees that the part before it
has been loaded and its park word written, and that the resumed block meets no other block on its way
to the ring. The header then clears the parked flag and starts the context read. ingress_ready rises
again one cycle after the context word has been loaded, so that the continuation's command is at the
head of the command queue when its first block reaches the injector. A continuation takes the key slot,
drive LBA, expected reference tag, running tweak, block index, partial CRC, K1 generation and worst code
so far from the park, not from the namespace table. Its later sectors continue at +1.

The park keeps the K1 generation of the sector's first part and the worst code of its parts so far, so
that a sector parked twice still reports a key reload (code 4) or a key slot that was not loaded for one
of its parts (code 3).

Resume latency
--------------

The resume latency runs from edge a, at which the continuation's first data beat is taken at the port,
to the edge at which its first block is written into stage 4's round register. The header is taken at
least one edge before a, and the context read that it starts is complete before the P xor T register
needs the tweak.

.. list-table:: Resume path
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register
   * - a
     - port register of the parser
   * - a+1
     - parser output register (realigned block pair)
   * - a+2
     - injector input register (staging buffer bypassed when empty), pick and k0 read at stage 4
   * - a+3
     - P xor T register and k0 register
   * - a+4
     - load into stage 4's round register

The load is made at a+4 when the slot is free and no load was made at a+2 or a+3. Otherwise the
pacing argument above bounds it at a+6. Two rules keep the path free. The next sector's look-ahead tweak
block waits until a resumed part's first block has been loaded, because it would otherwise take the
slot and hold the resumed block three cycles. A part that ends mid-sector needs its end record before
its last block is loaded (a truncated packet can extend the part to the sector end), so the parser
flags a mid-sector end while the record is still in the guard checker's pipeline. Without that flag a
one-block resumed part waited two cycles for its record.


Key loading
===========

A key-schedule packet carries one schedule (K1 or K2) of one key slot, all 15 round keys. The parser
checks the packet's length against ingress_last and passes its eight data beats through the staging
buffer. The key entry enters the command queue after the packet's last beat. A key schedule is
therefore applied only after that check and from the staging buffer.

The injector drains the ring before it writes. It waits until every earlier data and tweak block has
left the staging buffer, the injector and the ring (ring_empty, which includes the exit register), and
it makes no pick meanwhile. It then writes the 15 round keys, one per edge, each into one stage's pair
of macros at the address that the key-store map gives. No block sees a schedule being written,
because no block is in flight during the write. The blocks behind the key packet wait until the write
is done.

Each (key slot, schedule) has a loaded flag, and each key slot's K1 has an 8-bit load generation, all in
flops. A key write sets the loaded flag of its slot and schedule, and a K1 write increments the slot's
generation. A sector parked under one generation and resumed under another is finished under the new
key with code 4. A K2 reload does not affect a parked sector, whose running tweak is already in the park.

The generation wraps after 256 loads. A sector whose key slot has K1 loaded a multiple of 256
times between park and resume is finished under the new key with code 0. This is a stated limitation.


Error handling
==============

Faults are detected where the data is seen and carried with the sector to the status unit. The codes
and their egress behaviour are defined in the interface specification (Status codes).

.. list-table:: Fault detection
   :header-rows: 1
   :widths: 8 22 70

   * - code
     - detected by
     - rule
   * - 1
     - guard checker
     - The host guard in the PI differs from the CRC of the sector's plaintext over all its parts, and
       the application tag in the PI is not 0xFFFF.
   * - 2
     - guard checker
     - The PI reference tag differs from the expected host reference tag of the sector, and the
       application tag in the PI is not 0xFFFF.
   * - 3
     - injector
     - K1 or K2 of the sector's key slot is not loaded when the sector starts, or K1 is not loaded when
       it resumes.
   * - 4
     - injector
     - The K1 generation of the key slot at a resume differs from the one in the park.
   * - 5
     - parser
     - ingress_last comes before the expected last beat of a write packet.
   * - 6
     - parser
     - A continuation header names a tag that has no park.
   * - 7
     - parser
     - A new command names a tag that has a park.
   * - 8
     - parser
     - Unknown type, zero length, a key packet that is not 9 beats, a namespace packet that is not one
       beat, or a write packet longer than its header.

A sector with several faults reports the largest of codes 1 to 5 that apply to any of its parts. A
sector with code 1 to 5 is written with its new guard inverted, and the fault travels with the
data. Codes 6 to 8 are status-only words and write nothing.

A write packet that ends early keeps the beats received. The parser completes the open sector with zero
bytes of its own (data and PI), with ingress_ready low meanwhile, and marks it truncated (code 5). The
command's remaining sectors are cancelled and nothing is parked, because the blocks already in the ring
cannot be recalled. A truncated packet with no open sector sends a status-only word with code 5. A write
packet that runs past its length is used up to its length, and the surplus beats are discarded up to
ingress_last. A status-only word with code 8 follows the command's sectors.

A continuation with no park is dropped up to its ingress_last (code 6). A new command on a parked tag
clears the park, sends code 7 and then runs. Other malformed packets are dropped up to ingress_last
(code 8), and a beat without ingress_first where a header is expected is discarded without status.

A sector whose PI carries the application tag 0xFFFF, the escape value of Type 1 protection (SBC-3,
Section 4.22), is not checked. The guard checker compares the registered application tag with 0xFFFF
and ORs the result into the guard-ok and reference-tag-ok bits of the record that it sends to the
end-record queue, so the sector raises neither code 1 nor code 2. It is encrypted and written like any
other sector, and its application tag is passed through. The injector's code priority is unchanged
(5, then a held 4 or 3, then 2, then 1), so the new guard of an escaped sector is inverted only when
code 3, 4 or 5 applies.

The check of a sector is made at the PI that ends it. Where the escape meets the other rules, the
outcome is as follows.

- A split sector carries its PI in the last part, and its guard covers the plaintext of all parts. The
  last part's application tag decides the escape. Earlier parts carry no PI and are never escaped on
  their own.
- A resumed sector whose parked partial CRC would fail the guard is escaped and reports no code 1.
- A truncated sector's PI is filled with zero bytes, so its application tag is 0x0000. It is never
  escaped and reports code 5 as before.
- Codes 3 and 4 come from the injector and still apply to an escaped sector, with its new guard
  inverted.

Release 1.3 reports the escape in bit 6 of the status word (unchecked). The egress assembler tests the
application tag of the end record at the head of its queue when it writes the sector's PI beat (write_pi),
and passes the result to the status unit with the pushed word. A status-only word is pushed while
write_pi is low, so its bit 6 is 0 even though the record queue's head can still hold the 0xFFFF of an
earlier escaped sector. The status unit keeps the bit of each of its eight entries in a register on the
free-running clock, loaded by the entry's write enable, and copies the bit of the entry at the read
pointer into one more register every cycle. That register drives status_data[6]. It equals the head
entry's bit whenever status_valid is high, because status_valid is low in the cycle after a pop and a
pushed word is offered no earlier than two cycles after its push. None of these registers has a reset,
and status_data[6] is unknown after reset until the first word is offered.


Resets
======

Either reset input resets the whole data path of both clock domains. The two reset synchronizers
(u_core_reset in clk_core, u_media_reset in clk_media) share one asynchronous clear,
rst_core_n AND rst_media_n, and each releases its domain's reset through two flops in its own clock.

.. list-table:: Effect of each reset
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - rst_core_n alone
     - Both domains are reset, as for both inputs together.
   * - rst_media_n alone
     - Both domains are reset, as for both inputs together.
   * - either
     - Clears the parser, command queue, staging pointers, injector, ring valid bits, egress assembler,
       egress FIFO pointers and status unit. Clears every key loaded flag, the K1 generations, the
       namespace table and the parked flags. Sectors in flight are lost, and the media write buffer
       sees a part without its egress_last. Every key slot and namespace entry must be loaded again.

A reset of one domain alone cannot be confined to it. Clearing only the media side would empty the
FIFO under credits that the core still counts, and the core would go on sending a torn sector under a
good PI. Clearing only the core side would restart the FIFO's write pointer under a read pointer that
still points into old data. A reset during a key load could leave a schedule half written and later
marked loaded, so both resets clear the loaded flags and the generations. The parked flags are
cleared because a park may refer to a key that is no longer loaded, and the namespace table with them,
so that the configuration after any reset starts from one known state.

ingress_ready stays low until the core domain is out of reset and has seen, through a two-flop
synchronizer, that the media domain is out of reset. It is also gated combinationally by the
synchronized core reset, so no beat is taken at the edge where reset is applied. egress_valid is
gated by the synchronized media reset in the same way. After either reset the parser discards beats
until one with ingress_first.

Functional registers use a synchronous active-low reset or none, because no ASAP7 scan flop has an
asynchronous reset. Only the synchronizer flops have an asynchronous clear, and they are left off the
scan chains.

Minimum reset length
--------------------

Both inputs have the same minimum low time, 2.5 ns. The asynchronous clear takes both synchronizers low
at once, and every register with synchronous reset then sees at least two reset edges of its own clock.
The length is set by the two-flop synchronizers between the domains, which must hold their reset values
before the domain that reads them leaves reset. The derivation does not count on those flops having a
reset of their own. A source register is reset at the first edge of its clock after the input falls, at
most one source period P\ :sub:`src` later. Its value then needs two edges of the destination clock to
pass the synchronizer, and the destination leaves reset no earlier than its second edge after the input
rises, which is more than one destination period P\ :sub:`dst` after the rise. The low time L must
therefore satisfy L >= P\ :sub:`src` + P\ :sub:`dst` = 1.0 ns + 1.25 ns = 2.25 ns in either direction.
Two media periods, 2.5 ns, cover this with a margin of 0.25 ns.


Clocks and test
===============

clk_core (1.000 ns) clocks everything up to the write side of the egress FIFO. clk_media (1.250 ns)
clocks the FIFO's read side, the egress port registers and the media half of the reset handshake. The
clocks are asynchronous. Only the FIFO's Gray pointers and the media reset state cross between them,
each through a two-flop synchronizer (xts_sync_cell). The pointer paths have a maximum delay of one core
period and no hold check, because a Gray pointer changes one bit at a time and only its skew matters.

Clock gates are ICGx1 cells behind xts_clock_gate, with their scan enable tied to scan_en. Full scan has
16 chains stitched by location, 15 in clk_core and one in clk_media. No chain crosses a domain, and no
lockup latch is needed. In scan test both clocks run at 10 ns from the tester. The SDFH scan flops have
only a QN output, so each chain inverts at every flop, and the shift simulation allows for it.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mode
     - file
     - clocks and scan_en
   * - func
     - constraints/func.sdc
     - clk_core 1.000 ns, clk_media 1.250 ns. scan_en is held low by case analysis, so the scan inputs
       of the flops and the test enables of the clock gates carry no path.
   * - shift
     - constraints/shift.sdc
     - Both clocks 10 ns. scan_en is free, so shift (scan_en high), capture (scan_en low) and the
       scan_en network itself are timed at the tester's rate.

In func mode scan_en first had a 500 ps input delay and was timed against every scan flop and clock
gate. After the clock tree that budget failed by 168 ps, because the port must reach about 16,000 pins
and the clock gates are clocked early, and setup repair then rebuilt the scan_en network at the
expense of the real paths (clock-tree trial). scan_en is static in functional operation, so it is
timed only in shift mode. The scan inputs' hold checks in the kit's Liberty are conditional on SE, so
the flow frees scan_en while it repairs hold and the shift hops get their hold buffers. Sign-off then
times shift hold in shift mode.

Held constant in func mode, scan_en was also passed over by the port buffering and the electrical
repair at placement, so in run 11 the port drove all 15,993 scan-enable pins on one net (19,250 fF,
395 ns of slew, shift setup missed by 188 ns). The placement stage now frees scan_en for those two
steps, so that it gets a port buffer and a buffer tree, and holds it low again before setup repair.
The stage fails if any signal net drives over 200 loads; the widest other net had 102.

Clock trees
-----------

Each clock has its own tree from its pin: clk_core from the south edge across the core, clk_media in
the east beside the egress FIFO. The clk_core pin lies under the K4 pair's west macro, so a BUFx24
root buffer is fixed in that pair's channel, in the row nearest the lowest row of VDD feed points
(y = 28 um): in the channel's bottom row, beside the pin, it had the worst static drop of the core
(run 16: 3.07% against the limit of 3%). The SDC drives the clock port from a BUFx4, which took 85 ps
over the 140 um of wire to the tree's root buffers at the core's centre when it drove that wire
itself. Clock wires are estimated on M5 (19 ohm/um). The trunk is SLVT BUFx16f (the tree builder
places BUFx24 at its branch points, and they are swapped to BUFx16f, which loads its driver the same
and draws less power), with BUFx8 leaf buffers driving up to 20 flops.

The clock gates stand at the leaves. Each gate is cloned once for every cluster of at most 20 of its
registers whose clock pins span at most 40 um (half perimeter), split by location, and each clone
(ICGx4, SLVT) drives its cluster from the cluster's centre in place of a leaf buffer, so a gate is
placed with the registers that it gates. The span limit holds the clock-pin slew: with the count
alone, clones drove 20 FIFO flops over up to 61 um and read 79.8 ps at TT against the limit of 60 ps
(run 16). The tree builder builds trees only from the two root nets, and gives the gates' leaf nets
none. Before this, each gate of a large bank drove a subtree of two or three buffer levels, and the
tree builder delayed the whole free-running tree by five buffers to match it. Release 1.2 has 194
gates in the RTL and about 730 clones. The tree builder counts the gates' clock pins as macro sinks
and clusters them in leaves of at most 6 within 25 um: leaves of 8 within 30 um left the latest gates
35 ps behind the rest, and leaves of 4 within 20 um cost 2.0 mW of clock power in extra leaf and trunk
buffers (run 18).

After the tree, the gates, their clones and the register leaf buffers go from SLVT to LVT, which
draws less power on every clock edge, and each goes back to SLVT where its clock pins' slew in the
estimate passes 70 ps or its pins arrive after 312 ps (runs 20 and 21: 1,041 as LVT, 35 kept
SLVT). A leaf whose clock pins all arrive more than 52 ps before the latest (the 99.5th percentile of
all arrivals) then takes a weaker drive of its own master, one step at a time while its pins' slew
stays under 70 ps in the estimate, and a BUFx4 delay buffer only where no weaker step is left. A
register that the tree builder hung on a trunk buffer gets a delay buffer of its own, and the rest
of that buffer's subtree is not delayed. With 60 ps in place of 52, run 20's routed skew was 71.2 ps.
A gate clone whose pins arrive after 312 ps is split in two, both halves on ICGx5, and a late BUFx8
leaf takes a BUFx12.

Release 1.2's tree (run 21) reaches the clk_core register pins at 267.0 to 311.7 ps at SS as built
(placement estimate, SRAM pins to 307.7 ps), and routed at 253.5 to 305.8 ps, a skew of 52.3 ps (40.1
ps at FF); clk_media reaches its pins at 75.1 to 98.4 ps. Its clock group draws 7.57 mW over the
workload (release 1.1: 7.92 mW).

The tree builder would put the SRAM clock pins on a macro tree of their own, clocked well away from
the flops that talk to them, so they are taken off before the tree is built. Each then gets a BUFx12
leaf of its own, placed four fifths of the way from the nearest register leaf driver to the pin and
driven from the net that feeds that leaf driver, so that it sits at the same depth as that leaf. The
SDC is read again once the tree exists, so that the port budgets count from the mean clock arrival.
After the tree, the clock pins of a leaf that lie over 60 um from its driver get a BUFx8 of their own
at their centre, as a safeguard.

.. list-table:: Clock-tree trials on release 1.2's placement (clk_core at SS, placement estimate,
   register and SRAM clock pins)
   :header-rows: 1

   * - tree
     - earliest, ps
     - latest, ps
     - skew, ps
     - clock cells
   * - release 1.1's settings (LVT BUFx12, gates with their own subtrees)
     - 377.0
     - 467.5
     - 90.5
     - 2,736
   * - the same in SLVT
     - 334.9
     - 412.6
     - 77.7
     - 2,736
   * - SLVT, gates cloned to the leaves, gated nets left without a tree
     - 285.5
     - 389.9
     - 104.4
     - 591
   * - and the gates' clock pins clustered by 8 within 30 um
     - 279.2
     - 354.5
     - 75.3
     - 506
   * - and BUFx24 and BUFx16f trunk, SRAM leaves BUFx12 near their pins
     - 270.8
     - 337.2
     - 66.4
     - 506
   * - and the root buffer fixed beside the pin (as built)
     - 252.1
     - 320.3
     - 68.3
     - 507

Larger register clusters (30 flops within 50 um, or 16 within 30 um) and the tree builder's
``-balance_levels`` were also tried and gave no better tree. In the last trial the registers reach
252 to 309 ps and the SRAM clock pins 287 to 320 ps, the latest being the staging buffer's west pair.
The trials of the span limit, the gates' leaf size and the early and late leaves are in run 18's
record.

.. list-table:: Clock-tree targets
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - clk_core
     - clk_media
   * - insertion delay at SS, latest register or SRAM clock pin
     - at most 320 ps
     - at most 300 ps
   * - skew (latest minus earliest arrival) at SS and FF
     - at most 70 ps
     - at most 100 ps

The clk_core targets are release 1.2's: the tree must meet them as built, and no tree cell is swapped
or balanced after routing. ``scripts/check_clock_tree.tcl`` measures both clocks on the final layout
with extracted parasitics (``make check-clock-tree``). The SDC sets no clock-path slew limit, so
clock-pin slew is judged by the sign-off's own clock check.

Routing and ECO
---------------

Signals are routed on M2 to M7 and clocks on M4 to M7. The largest group of the router's first
iteration, M2 end-of-line keep-out, comes from the pin access of six AND-OR and OR-AND masters (AO221,
AO222, AO32, AO33, OA222, OA33), whose input pins stand on adjacent M1 columns so that the router's M2
stubs to them meet tip to tip. After run 16's second iteration AO221x1 carried 0.58 markers a cell and
AO21x1 0.024. They are left out of synthesis and repair (``PIN_ACCESS_DONT_USE`` in ``DONT_USE``), which
took the first iteration from 34,488 to 26,805 violations (run 17; run 18: 27,058), still over the
target of 10,000; the rest of the group lies on OA211x2, AO21x1 and OA22x2, and most Recheck markers
on M2 and M3 on the scan flops (SDFHx1). One site of placement padding on each side of every scan
flop did not move the count (27,517 against run 19's 27,622, trial in run 19's record), so space
beside the flops is not the cause, and the target stays open. Global routing leaves 45% of the M2 tracks and
35% of the M3 tracks to the detailed router, and a quarter on M4 to M7. In run 11, with a quarter on
every layer, global routing used M2 and M3 to about half and M5 to M7 to 2% to 13%, and 38,000 of the
47,363 violations of the router's first iteration lay on M2 and M3, where the cell pins are reached.
Global-route repair frees scan_en as placement does. It keeps a margin of 25% on capacitance and of
40% on slew (192 ps for the limit of 320 ps): in run 11, 279 pins that met the slew limit on
global-route parasitics missed it by up to 23% once extracted, and in run 12 one logic net (a BUFx10
to 103 pins) met the 25% margin there and read 333 ps at sign-off with its driver already swapped to
SLVT.
The ECO stage times the routed database with extracted parasitics at SS and FF and repairs by
threshold-voltage swaps alone: ASAP7's R, L and SL cells share one layout but for the implant layers,
so a swap moves no pin and needs no routing. No clock-tree cell or clock gate is swapped. The stage
reads the SDC again after the extraction, since ``at_mean_arrival`` chooses the port budgets' reference
pin when the SDC is read: chosen on unannotated wires, it made the stage read one ingress path 4.4 ps
better than sign-off (run 16). It first recovers power: a data cell or flip-flop whose every pin keeps
30 ps of setup slack (a flip-flop also 8 ps of hold slack) goes one flavor slower, in two steps, and the
cells of any path that then falls under 10 ps of setup, or the flip-flops of a path under 5 ps of hold,
go back; on run 16's routed database this took logic power from 46.91 to 45.91 mW. Release 1.0's
stage also balanced the clock trees there by swapping whole branches (run 13: clk_core's skew from
112.7 to 90.9 ps). The stage moves the driver of each pin over its slew limit one flavor faster,
repairs setup, then hold on every path under 5 ps, since run 12's sign-off read hold 2.3 ps worse than
the stage's own extraction. A repair that added cells and routed their nets again stopped on pins
without access points next to the new cells (run 11).

Hierarchy
---------

The block is one flat level. No partition is hardened on its own, so there is no flat-timing script
across levels, and the whole IR-drop limit of 3% belongs to this level.


Floorplan
=========

The die is twice as wide as tall, and the core is sized at 52% utilization, counting standard cells
and macros as the flow does. The cells are estimated at about 7,400 um\ :sup:`2`. The macros take
11,387 um\ :sup:`2`, from the kit's footprints of 16.72 um x 42.0 um for fakeram_256x64 (14 instances)
and 33.25 um x 46.8 um for fakeram7_64x256 (one). About 18,800 um\ :sup:`2` at 52% needs
36,150 um\ :sup:`2`, so the first estimate is 270 um x 135 um, to be redone from the first synthesis.

The fuse-bank keep-out is the north-east corner, a fifth of the width by a quarter of the height
(54 um x 34 um at the first estimate). It has a placement blockage, no rows, and routing blockages on
M1 to M4, so the followpins stop at its edge and only M5 and above cross it.

::

     north: scan pins
    +-------------------------------------------------------------+-------------+
    | [staging macros ] [ctx]  injector  cmd queue  status  egress |  keep-out   |
    | parser            tweak unit   ring exit          assembler |  62.6 x 38  |
    | guard      +---> stage 0 --> stage 1 --> stage 2 --+        +-------------+
    | namespace  |     stage 4 <------------- stage 3 <--+  egress FIFO        |
    | table      |   [K0 K0] [K4 K4] [K1 K1] [K3 K3] [K2 K2]     media registers |
    +----------------------------------------------------------------------------+
     west: ingress        south: status, clk_core         east: egress, clk_media

Data flows from west to east. The ten key macros stand in one row along the south edge, 207.4 um
long with their channels, from x = 41.1 um to 248.5 um, so that the row ends at the media area below
the keep-out. They are placed in pairs, one pair per stage, with their pin edges (M4, on one long
side) facing a shared 8 um channel that also holds the hold buffers of their inputs, since the macro
inputs need 50 ps of hold in the kit's model. The pairs stand in the order K0, K4, K1, K3, K2 from west
to east, so that the ring closes as a loop. Each stage's registers are placed in the 40 um band
directly above its own pair. The links from stage 0 to stage 1, from stage 1 to stage 2 and from stage
3 to stage 4 then span two pairs (about 83 um), and the links from stage 2 to stage 3 and from stage 4
back to stage 0 span one (about 41 um). Blocks leave after stage 3 and pass the egress assembler on
their way east to the FIFO in the media area.

The four staging macros stand in one row along the north edge from the west core edge, as two pairs
facing their channels, and the context macro stands east of them with its pins towards the injector.
The parser, guard checker and namespace table keep the west strip below the staging row, beside the
ingress pins. Macros are placed by script from their data-flow position, not by the macro placer.

The outline was set at RTL freeze from 52% utilization of the first synthesis: 313.2 um x 156.6 um, or
49,047 um\ :sup:`2`. The floorplan script fixes it, and the die-area goal of the specification is
49,050 um\ :sup:`2` at most. The outline and the pins stay as released for the chip, so the starting
utilization follows the netlist. Release 1.2's netlist starts at 49.80%: its cells take 1,068
um\ :sup:`2` less than the 1.1 RTL's, because the enable multiplexers of the gated banks (Logic
power) leave the netlist, and the spare cells add 144 um\ :sup:`2`. The utilization target of 52%
within 0.5 points is therefore missed, and the item stays open with that figure.

Placement
---------

During global placement the ring's registers (each stage's state and key registers and its slice of
the ring's tweak, tag and sideband vectors) are held in their stage's column above its key pair. They
keep the arrangement that the scan stage's provisional placement gave them, mapped into the column
so that their centroid lands at the column's centre, and the rest of the logic is placed around them.
The scan stage does the same before it stitches the chains, so that the chains follow the final
placement. The global placer's own fences were tried first, but the placer charges every fence with
the keep-out's unusable sites (2,343 um\ :sup:`2`, the same figure for every region), so a fence the
size of a column could not converge (GPL-0307).

The media area is the part of the core below the keep-out, from its west edge to the east edge
(x = 250.6 um to 312.1 um, y = 1.1 um to 117.5 um). It holds the egress FIFO and every clk_media
register (175 flops): the FIFO's read side, the egress port registers and the media half of the reset
handshake. During global placement the clk_media registers, found by query as every register of
clk_media, are held in a 16 um square at the east core edge centred on the egress pins, and a
placement blockage keeps the square free of other cells. After global placement the square becomes an
exclusive placement region of those registers, which the detailed placer keeps for the rest of the
flow, so that no synchronizer flop can land outside it. A region over the whole media area was tried,
but the detailed placer moves every cell that is not a member out of a region, and that would have
emptied the media area of the FIFO. The placement stage fails if a clk_media register ends outside
the media area. Only the six Gray wires of the read pointer cross from there to the core-side
synchronizers, under the crossing's maximum delay.

.. figure:: images/units.png
   :width: 100%

   Placement of release 1.2 by unit (``make units-picture``). Registers and macros are attributed by
   name, other cells by the first registers that they drive. The keep-out is the empty north-east
   corner, and the black square in the FIFO at the east edge is the region of the clk_media registers.

.. list-table:: Ring stages of release 1.2's layout (run 21, final layout): centroid of each stage's
   registers, distance to its key pair's channel, and the link to the next stage
   (``scripts/check_floorplan.py``, at most 40 um and 90 um)
   :header-rows: 1

   * - stage
     - registers
     - centroid x, y, um
     - channel x, um
     - to the channel, um
     - link
     - link length, um
   * - 0
     - 660
     - 62.4, 64.8
     - 57.9 to 65.9
     - 21.7
     - 0 to 1
     - 82.0
   * - 1
     - 660
     - 144.4, 64.8
     - 140.8 to 148.8
     - 21.7
     - 1 to 2
     - 83.6
   * - 2
     - 660
     - 228.0, 64.5
     - 223.8 to 231.8
     - 21.4
     - 2 to 3
     - 41.8
   * - 3
     - 668
     - 186.3, 65.8
     - 182.3 to 190.3
     - 22.7
     - 3 to 4
     - 81.7
   * - 4
     - 668
     - 104.6, 65.8
     - 99.3 to 107.4
     - 22.7
     - 4 to 0
     - 42.2

.. list-table:: Units at placement of release 1.2 (run 21's placement, ``make units-picture``): centre,
   and the 5% to 95% range of cell positions, in um
   :header-rows: 1
   :widths: 22 12 18 30

   * - unit
     - cells
     - placed at (x, y)
     - range x, y
   * - parser
     - 10,111
     - 48, 86
     - 4 to 139, 54 to 141
   * - staging buffer
     - 2,153
     - 46, 115
     - 12 to 81, 97 to 149
   * - guard checker
     - 1,958
     - 61, 103
     - 32 to 137, 91 to 118
   * - command queue
     - 1,675
     - 158, 114
     - 94 to 175, 91 to 132
   * - namespace table
     - 726
     - 19, 49
     - 3 to 37, 41 to 57
   * - tweak unit
     - 680
     - 151, 102
     - 120 to 194, 86 to 119
   * - context store
     - 2,146
     - 121, 117
     - 50 to 147, 74 to 150
   * - injector
     - 6,199
     - 136, 120
     - 51 to 183, 90 to 152
   * - ring stage 0
     - 9,725
     - 49, 41
     - 7 to 106, 5 to 79
   * - ring stage 1
     - 9,777
     - 131, 63
     - 12 to 174, 22 to 95
   * - ring stage 2
     - 9,909
     - 253, 49
     - 215 to 307, 5 to 112
   * - ring stage 3
     - 10,247
     - 248, 58
     - 188 to 292, 7 to 123
   * - ring stage 4
     - 9,903
     - 186, 96
     - 102 to 224, 55 to 150
   * - ring shared and exit registers
     - 3,586
     - 152, 76
     - 71 to 218, 64 to 88
   * - egress assembler
     - 3,592
     - 214, 127
     - 152 to 246, 90 to 152
   * - egress FIFO
     - 9,064
     - 282, 79
     - 257 to 309, 40 to 114
   * - status unit
     - 1,603
     - 187, 119
     - 178 to 198, 105 to 139
   * - spare cells
     - 1,080
     - 167, 79
     - 12 to 303, 11 to 146

Every stage's registers lie 21 to 23 um from their own pair's channel, and every link is at most 84
um long (run 21's final layout; run 16's placement read 22 to 23 um and at most 85 um). The stages' combinational logic is attributed by the registers that it drives, and each
S-box drives its own stage's first register from the previous stage's registers. The placer puts each
S-box beside its inputs, in the previous stage's column, so a stage's logic centre lies towards the
previous stage (stage 4's logic at x = 186 um, beside stage 3). Stages 2 and 3 spill into the south of
the media area below the FIFO, which is core-domain area. The egress assembler sits north of the ring
exit, between it and the FIFO and west of the keep-out. The status unit sits next to the egress
assembler, about 120 um from its pins at x = 97 to 102 um on the south edge, and placement repair
met its output budget with 0.2 ps to spare.

Spare cells
-----------

Spare cells are placed by script before the scan stage and fixed (``flow/spares.tcl``): one cluster in
each tile of a 16 x 8 grid over the core whose centre is clear of the keep-out and of the macros (5 um
from each macro, 8 um on its pin edge), placed as near that centre as the tile allows. Release 1.2 has
83 clusters of 13 cells, 1,079 cells of 144.0 um\ :sup:`2`, 1.17% of the placed cells.

.. list-table:: One spare cluster (three rows, 2.16 um x 0.81 um)
   :header-rows: 1

   * - cell
     - count
     - connections
   * - SDFHx1_ASAP7_75t_R
     - 2
     - D tied low, SE on scan_en, CLK on the free-running clk_core tree, on the scan chain of its strip
   * - NAND2x1, NOR2x1, INVx2
     - 2 each
     - inputs tied low, output open
   * - BUFx2, AOI22x1, OAI22x1, AO22x1
     - 1 each
     - inputs tied low, output open (the AO22x1 with an INVx2 on one select makes a 2:1 multiplexer)
   * - TIELOx1
     - 1
     - drives every tied input of its cluster

The clusters are named by tile (``spare_c07r03_*``, column 7 and row 3), and the cells by kind and
number (``spare_c07r03_nand_1``). Tile rows 0 and 1 (y = 10 um and 30 um) hold clusters only west of
the key row and in the media area, rows 2 to 4 (y = 49 um to 87 um) one in every column, and rows 5
to 7 those clear of the staging and context macros and of the keep-out. The spare flops (166) are scan
flops on the clk_core chains, so every flop still shifts and a spare that an ECO uses is a scan flop.
The clock-tree builder puts each on its nearest free-running leaf.

A metal-only ECO uses a spare by clearing its dont_touch (the combinational spares and the ties are
dont_touch, so that repair leaves them), disconnecting its inputs from the cluster's tie net,
connecting them and its output to the nets of the change, and routing only those nets by
incremental routing. A spare flop keeps its scan and clock connections and
gets its D input from the change. The base layers do not change, so the GDS changes only in metal and
vias.


.. list-table:: Pins by side
   :header-rows: 1
   :widths: 15 85

   * - side
     - pins
   * - west
     - ingress_*
   * - east
     - egress_*, clk_media, rst_media_n
   * - south
     - status_*, clk_core, rst_core_n
   * - north
     - scan_*, west of the keep-out

Signals are routed on M1 to M7. M8 and M9 carry power only, and the supply pins are M9 straps. The grid
has M1 and M2 followpins, M5 and M6 straps, sparse M7 straps and M8 and M9 straps. Each SRAM macro
counts 3 mW, and the static drop must stay at or below 3% per rail. SLVT cells are at most 32% of the
cells.

The drop is judged with each rail fed at its bumps, 43.2 um apart in x and 50.3 um in y, one feed
point on the M9 strap under each bump (``[power]`` in the sign-off configuration). Run 11 measured 5.0%
on VDD and 4.6% on VSS at 140 mW with M7 to M9 straps 21.6 um apart and M8 and M9 straps 1.6 um wide,
with a median of 3.1% at the cell pins, so that grid missed the limit over the whole core. A grid study
on that placement (``make ir-study``) chose the grid that is built now: M8 and M9 straps 2.0 um wide
(the widest that pdngen allows there) and M7, M8 and M9 pairs every 10.8 um. Run 12 measured 2.87% on
VDD and 2.27% on VSS at 139.6 mW with it, and run 13 the same at 140.3 mW, worst at stage 2's key registers on the south edge (VDD) and
at the staging SRAMs (VSS).

.. figure:: images/ir_drop.png
   :width: 100%

   Static drop of run 13 (``make ir-map``), VDD left and VSS right, worst drop in each 1 um square
   from 0 (blue) to the 3% limit (red). Black squares hold no cell supply pin.


Timing budgets
==============

The ring's half round is the critical register-to-register path. At SS with RVT scan flops it leaves
about 770 ps for logic and wire.

.. list-table:: Half-round budget
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - core period
     - 1,000
   * - setup uncertainty
     - -30
   * - clock to QN of the launching flop (SDFH)
     - about -120
   * - setup of the capturing flop
     - -34
   * - left
     - 816
   * - left after 5% derate (816 / 1.05)
     - about 770

The first half round holds the S-boxes and ends in the sub register. MixColumns with its bypass,
AddRoundKey and the mux that loads stage 4 share the second half. k0 is added at injection, so
no half round holds both a key add and an S-box. Logic deeper than about 12 gate levels is kept out of
a single cycle.

The key-store read is registered beside the stage, so no SRAM output reaches the round logic in the
same cycle. The macro's clock to output is 218 ps at the only view that the kit has (typical), or about
240 ps with a 10% derate. With the capturing flop's 34 ps setup and 30 ps of uncertainty, about 696 ps
is left for the route from the macro to the key register, which covers the crossing of the ring band
by stages 3 and 4. This figure rests on a typical-only SRAM model and is an estimate.


Size
====

The instance count is expected near 58,000, to be measured at the first synthesis. The customer's
figure of about 50,000 was made for four stages. The cell ceiling of the sign-off limits is 116,000,
twice the estimate, because synthesis settings alone move the count by half.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 20 8 52 20

   * - macro
     - count
     - instances
     - use
   * - fakeram_256x64
     - 10
     - u_ring/u_stage0..u_stage4/u_keys/u_ram_lo/u_macro and .../u_ram_hi/u_macro
     - key stores
   * - fakeram_256x64
     - 4
     - u_staging/u_ram0..u_ram3/u_macro (u_ram0 holds bits 63:0)
     - staging buffer
   * - fakeram7_64x256
     - 1
     - u_context/u_ram/u_macro
     - context store
   * - fakeram_256x128
     - 0
     -
     - withdrawn from the memory release

Measured at the first synthesis
-------------------------------

The figures below come from the ORFS synthesis of the complete RTL at the slow corner (run record
"First synthesis"). They replace the estimates for the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - estimate
     - measured
   * - instance count, macros included
     - about 58,000
     - 105,542
   * - flip-flops
     - not estimated
     - 15,901 (4 of them in the reset synchronizers)
   * - clock gates
     - not estimated
     - 96
   * - standard-cell area, um\ :sup:`2`
     - about 7,400
     - 13,602
   * - macro area, um\ :sup:`2`
     - about 11,400
     - 11,388
   * - SLVT share of cells
     - at most 32%
     - 12.1%
   * - die from 52% utilization
     - 270 um x 135 um
     - 313.2 um x 156.6 um

The count is 1.8 times the estimate. Most of the difference is in the ring. Each S-box is a 256-entry
table, because the composite-field form is 17 gate levels deep and missed the half-round budget by about
220 ps at SS in a trial mapping, while the table form is 7 levels deep. One stage with its 16 S-boxes, the
MixColumns and AddRoundKey logic and its 385 flip-flops maps to about 7,350 cells, so the ring alone is
about 38,000. The rest follows the register count: 15,901 flip-flops against the few thousand that the
estimate assumed, most of them in the ten ring positions (tweak and state), the 32-entry egress FIFO, the
64-entry parked-CRC table and the queues. Nothing was removed or added to approach the estimate. The
planned ceiling of 116,000 cells (twice the estimate) still holds the measured count.


RTL freeze
----------

The RTL was frozen at commit ``21cc135`` for release 1.0. The clock trees, global routing and the
sign-off runs on that RTL called for no further change: the constraints by mode, not the logic, closed
the timing after the tree. The 52% utilization of the first synthesis set the die at 313.2 um x 156.6
um, or 49,047 um\ :sup:`2`. A later change to the RTL needs a reason from a report, a review or a
failing test. Release 1.1 added the application-tag escape (Error handling), and release 1.2 adds the
clock gates of 25 idle register banks (commit ``894cb7f``), whose reason is the power report's
flip-flop line (Logic power).


Logic power
===========

The power goal counts the logic alone, that is, the block's power less the SRAM macros' over the
whole workload test. The macros' share is set by the reads that the reference model fixes. The goal
is at most 47.0 mW at a sector period of at most 775 cycles and a power window of at least
11,900 ns, so the mean can fall only by spending less energy on the same work. Release 1.1 draws
52.57 mW of logic power (clock tree 7.92, flip-flops 17.40, combinational 27.25, of which leakage
0.11) over 12,591.5 ns and 1,766.5 nJ in all. The tables below split it by kind, by register bank and
by unit, and each power change of release 1.2 names the line that it acts on.

.. include:: power_1.1.rst

Power changes of release 1.2
----------------------------

Each change names the line of the tables above that it acts on. The figures come from the same power
run on release 1.2's candidate layout of run 16 (not signed off), in which the logic draws 46.91 mW:
clock group 7.20 mW (release 1.1: 7.92), flip-flops 11.46 mW (17.40) and combinational cells 28.25 mW
(27.25).

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - change
     - line
     - figure
   * - clock gates on 25 banks whose enable is low most of the workload (98 gates, commit ``894cb7f``)
     - flip-flops, the ungated idle banks
     - flip-flops from 17.40 to 11.46 mW (-5.94 mW); the enables' multiplexers leave the netlist
       (1,068 um\ :sup:`2`)
   * - gates cloned to the leaves, gated nets without a tree, SLVT trunk
     - clock tree (7.92 mW, 2,025 cells)
     - clock group from 7.92 to 7.20 mW (-0.72 mW): 512 tree cells (6.40 mW) and 633 gates and clones
       (0.80 mW), against 2,025 tree cells and 96 gates
   * - ring placed as a loop
     - combinational, ring stages (22.5 mW, 8.2 mW of it in buffers)
     - combinational cells from 27.25 to 28.25 mW (+1.00 mW): the placed wirelength is 10% longer
       than release 1.0's, and the layout has 11,605 hold buffers against 8,482

Later layouts (runs 18 and 19, sign-off power check) act on the same lines:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - change
     - line
     - figure
   * - power recovery in the ECO stage: cells with slack one or two flavors slower
     - flip-flops and combinational cells
     - on run 16's routed layout, logic power from 46.91 to 45.91 mW (flip-flops -0.51, combinational
       -0.46, leakage -0.09 mW); on runs 18 and 19 the flip-flops draw 11.15 and 11.14 mW
   * - six AND-OR/OR-AND masters left out of synthesis for pin access
     - combinational cells
     - 96,445 cells against 93,448; run 17's routed layout, without recovery, drew 28.51 mW of
       combinational power against run 16's 28.25
   * - gate clusters split at 40 um for the clock-pin slew
     - clock tree
     - clock group 9.25 mW in run 18 and 8.29 mW in run 19 (7.20 in run 16): the clones cost about
       1 uW each, the extra leaf and trunk buffers of the gates' tree the rest
   * - clock tree sized for power as built: the trunk's BUFx24 as BUFx16f, gates and register leaf
       buffers as LVT where their pins' slew and arrival allow (runs 20 and 21)
     - clock tree
     - clock group from 8.29 mW (run 19) to 7.57 mW (runs 20 and 21); logic power from 47.51 to
       46.76 mW (run 20) and 46.79 mW (run 21). Swapped in place on run 19's routed layout, the
       trunk gave -0.25 mW, the register leaves -0.18 mW and the gates -0.31 mW (run 20's record)

Logic power is 46.79 mW in release 1.2's layout (run 21) and 46.34 mW in release 1.2.1's (run 23),
under the goal of 47.0 mW (runs 18 and 19: 48.42 and 47.51 mW). Run 19's record splits its logic power by the stage that made each cell:
the buffers kept from timing-driven global placement draw 9.82 mW in 5,935 cells, and the clock leaf
buffers 4.72 mW, of which about 1.8 mW is in the 145 that drive only clock gates.

Tried and dropped, with their figures (runs 19 and 20 records):

* hanging the gates on the free-running tree without leaves of their own: only 4,377 of the 15,891
  clk_core registers are free-running, and the gates landed on 19 nets (latest pin 718.6 ps in the
  placement estimate);
* the resizer's power recovery: 17,528 swaps, most of them flavor changes, for -0.58 mW estimated on
  run 19's global-route database, much as the ECO stage's recovery already does;
* data cells one drive step smaller where setup slack is at least 20 ps: -0.12 mW for 8,344 cells;
* the gates as RVT (R): -0.41 mW, but the latest clk_core pin 12 ps later;
* the leaf buffers that drive gates only as LVT: they took the latest pin from 311.7 to 321.2 ps as
  built.

Tried and dropped: a gate on the parser's output register, which loads in nearly every cycle, and on
groups of 19 flops or fewer, which would not pay for their gate. The ring's stage, key and tweak
registers change in every cycle of the workload and are not gated.

The tables of release 1.2's layout (run 21) by kind, bank and unit follow.

.. include:: power_1.2.rst


Verification
============

The self-checking testbench drives the ports and compares every egress beat and status word with the
reference model. The runs below make up the plan. Each run that resumes a split sector prints its worst
resume once, at the end, as ``FIGURE resume_latency_cycles N``, and the goal holds the largest over all
runs to 6. The workload run prints ``FIGURE sector_cycles N``, held to 900.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 43 43

   * - run
     - stimulus
     - checks
   * - workload
     - Sustained new commands on many tags and key slots, ingress always valid, egress and status
       always ready.
     - Every beat and status word. Sector period at egress over at least 8 sectors after warm-up.
       Gives the activity for power.
   * - split
     - A sector split across two commands, with the continuation's first beat in every cycle from the
       first part's last beat to past the park write, and split points from block 1 to 255.
     - Every beat, the part markers and egress_tag, resume latency.
   * - split_third
     - A sector in three parts, the third right behind a one-block second part, so the park register
       serves the resume. Parks on all 64 tags resumed in shuffled rounds, and back-to-back
       continuations on different tags.
     - Every beat, resume latency.
   * - namespace
     - A namespace write directly behind a long command that uses the same entry.
     - The long command keeps the old entry, later commands take the new one.
   * - key
     - A key load behind a long command, a reload of a parked sector's key slot, a command on a slot
       that is not loaded.
     - The drain, codes 4 and 3, and that the look-ahead does not pass the key packet.
   * - backpressure
     - egress_ready and status_ready low for long stretches across sector ends.
     - Every beat with none lost or repeated, the ring never stalls.
   * - errors
     - Guard and reference-tag faults, early and late ingress_last, continuation without park, new
       command over a park, each malformed packet, beats without ingress_first.
     - Codes 1, 2 and 5 to 8, inverted guards, the order of status-only words.
   * - escape (after errors, in the same run)
     - Sectors with the application tag 0xFFFF and a wrong guard, a wrong reference tag or both, mixed
       with checked ones, the 16 tags one bit away from 0xFFFF with a wrong guard, and escaped sectors
       that are split, resumed over a failing partial CRC, truncated, in a slot without keys or across
       a K1 reload.
     - Codes 0 and 1 to 5 as the escape rules give them, the new guard against the CRC of the egress
       ciphertext (inverted exactly when the code is not 0) and the application tag passed through.
   * - reset_core, reset_media, reset_both
     - The run's own reset input, or both, always at the minimum length: at power-up from a random
       start state, in mid-traffic, during a key load and in mid-packet, with an egress beat or status
       word waiting, in each cycle of the release of an earlier reset, and in each cycle of a FIFO
       transfer and of a sector's PI beat and status word. A beat is offered in the reset cycle, and
       the next packet from the first cycle after release.
     - No transfer while in reset or before the port's domain has left it, torn parts, all keys and
       namespaces unloaded after reset, beats discarded up to ingress_first, no credit beyond the
       FIFO's 32 entries, normal traffic after reloading.
   * - random (two seeds)
     - Mixed random traffic of every packet kind. A third of the sectors carry the application tag
       0xFFFF, with wrong guards and reference tags at random, and a fixed sweep sends each tag one bit
       away from 0xFFFF with a wrong guard.
     - Every beat and status word, code 1 for each of the 16 tags one bit away.

The sector period is the interval between the PI beats of consecutive sectors, in core cycles,
averaged over 12 sectors after 4 sectors of warm-up. The resume latency cannot be seen at the ports directly. The split runs drive
clk_media at the core's period and phase, so that the FIFO crossing takes a fixed number of cycles,
and subtract a fixed ring-to-egress latency from the interval between edge a and the edge at which the
resumed block's egress beat is taken with egress_ready high. The bench measures that latency once in
each split run, on a resume into an idle design, where the load is exactly four cycles after edge a.
A change of the egress path's depth between parts would therefore go into the figure, which errs on the
side of a larger latency.

.. list-table:: Verification constants
   :header-rows: 1
   :widths: 60 40

   * - constant
     - value
   * - ring-to-egress latency, from the load to the egress beat, clocks equal in period and phase
     - 36 cycles, measured by the bench on an idle resume (30 to the exit register, then the egress
       assembler, the FIFO write, the two-flop pointer synchronizer and the egress port register)
   * - first edge after release at which a port may transfer
     - the third edge of the port's clock after both reset inputs are high; for ingress also the
       third core edge after the media domain has left reset (two reset flops, then two synchronizer
       flops, as given under Resets)

The reset requirements are tested by the steps below. Every reset is 2.5 ns long. In reset_both, both
inputs fall together or 0.4 ns apart, and in the release sweep the second reset alternates between
both inputs, rst_core_n and rst_media_n.

.. list-table:: Reset requirements
   :header-rows: 1
   :widths: 26 24 50

   * - requirement
     - runs
     - step
   * - each reset alone, in mid-traffic
     - reset_core, reset_media
     - 24 resets after 1 to 7 egress beats of a three-sector command, at phases 0.25 ns apart. Also
       during a key load (4 resets) and with an egress beat or a status word waiting (2 each).
   * - an access in the first cycle after each reset ends
     - all three
     - After every reset a beat is offered from the first core cycle after the inputs rise and held
       until it is taken: the rest of the interrupted packet in the mid-traffic steps, the next
       packet's header in the sweeps. In the release sweep the header is offered from inside the
       reset, with egress_ready and status_ready random in every cycle. A waiting egress beat meets an
       egress_ready that rises inside the reset, and a waiting status word a status_ready that rises
       in the first cycle after release.
   * - minimum length, alone and together
     - all three
     - Every reset of the runs, including the power-up reset.
   * - from a random start state
     - all three
     - The power-up reset is 2.5 ns on the run's own inputs. reset_core and reset_media start from
       random initial values (simulator seeds 11 and 12), reset_both from all ones.
   * - in each cycle of the FIFO pointer crossing
     - all three
     - FIFO sweep: 51 resets 0.65 ns apart, from 20 ns before a lone block's egress beat to 12 ns
       after it. Each follows 40 blocks sent against a held egress_ready, which overwrite a waiting
       entry if a reset left the credit count too high. Status sweep: 20 resets 0.65 ns apart, from
       3 ns before a sector's PI beat to 9 ns after it, of which 9 fall between the PI beat and its
       status word.
   * - in each cycle of the reset handshake
     - all three
     - Release sweep: 20 second resets, 0.03 ns to 8.58 ns after the first one's inputs rose,
       0.45 ns apart, each followed by a key load, a namespace entry, a one-block part and a
       status-only word.

The steps are 0.45 ns and 0.65 ns, shorter than either clock period, so every cycle of both clocks in
each window receives at least one reset edge. The clocks keep fixed phases, however, and the reset
edges fall on a 50 ps grid that never meets a clock edge, so not every phase is tried. The random
start state is that of time zero only. Later resets start from states reached by traffic. In the runs,
the first beat after a reset was taken 4 to 21 core edges after the inputs rose, and at the earliest
at the third core edge after the media domain left reset, which is the first edge that the
verification constants allow.

A bench built with 0.8 ns resets fails reset_core, reset_media and reset_both (an egress beat of a lost
sector is sent after the reset, or a status word is offered at the first core edge after release). With
1.0 ns resets all three runs pass. The runs therefore show that 2.5 ns is enough, but not how much
shorter a reset may be.

Two mutants have survived every run in the sign-off draws so far, and neither can change a port. One resets the K1
generations to all ones instead of zero: the parks are cleared by the same reset, and a generation is
only ever compared for equality with one taken after that reset, so the offset cancels. The other
sets the parser's resume flag two cycles early inside the context read, where the step that leaves the
read sets it anyway and nothing reads it before. The sign-off tool's proof did not settle either within
its time, so they are counted as survivors.

Two extra benches of the same top run beside the locked one in the coverage and mutants checks. The
sign-off counts them there, but not at a release.

Both include ``tests/port_harness.svh`` for the ports, clocks, DMA driver, status checker and reset.

* ``tests/resume_slot_tb.sv`` parks and resumes sectors on key slot 21, where the locked bench resumes
  none, with and without K1 and K2 reloads between park and resume, and checks each sector's code.
* ``tests/command_boundary_tb.sv`` sends twelve one-sector new writes back to back on one key slot,
  ingress always valid and egress and status always ready, and checks every beat and status word
  against the reference model. It holds each interval between the PI beats of consecutive sectors,
  after two sectors of warm-up, to the 774 cycles that the sector schedule gives back-to-back
  one-sector commands plus one media period (a PI beat is seen at a media edge after the crossing),
  and the average of the nine intervals to 774.5 cycles. The workload run measures its period mostly
  between sectors of one command, so it moves little when a change of command costs more than one
  load slot. In ``signoff run --only lock,design,bench,coverage,mutants,faults`` on commits
  ``3e288eb`` and ``436d254``, the bench gave 773.75 cycles on average, worst 775.00.

The faults check plants ``tests/faults/head_tweak_discard.patch`` in the ring injector: the mark that
the look-ahead tweak block belongs to the next command is cleared one cycle after that block is loaded,
so the block is thrown away at the end of the current command and the next command's first block waits
for a tweak block of its own. Every beat and status word stays right. In the faults check of the runs
above, command_boundary_tb failed on that fault at its fourth sector, 807.50 cycles after
the one before it. On a copy of ``c62bdb5`` with the fault, the bench built alone under Verilator gave
806.67 cycles on average, and ``signoff run --only bench`` gave the workload run's period as 786
cycles, which passes the run's bound of 900 and fails only the sign-off goal of 775. A failing extra
bench ends the coverage check in error rather than in a failed item, which the faults check does not
count as a catch, so the fault runs ``signoff run --only coverage`` as its command and must print the
bench's message. In both runs the faults check passed 4 of 4.

The key-store read cycles are checked by assertions inside the ring against the ring schedule,
including the k0 read at t-2, since the ports cannot show them. A further assertion checks that no key
write happens while a block is in flight. The scan shift simulation through every chain and the
four-state reset simulation (Icarus), in which no control output is unknown after reset, are scripts
of their own and not testbench runs.

The memory release no longer ships the 256x128 SRAM. The sign-off faults check plants an instance of
fakeram_256x128 in the 256x64 SRAM wrapper of a copy of the project and runs ``make check-macros``,
which must stop with "unknown module 'fakeram_256x128'" and pass on the unchanged copy. In run 13's
sign-off (as in run 12's) the planted copy stopped with that error and the unchanged copy passed with 14
fakeram_256x64 and one fakeram7_64x256 (1 of 1 fault items passed).


Changes from release 1.0
========================

Release 1.1 changes one function and is made as an ECO on the layout of release 1.0. Release 1.0
checked the guard and reference tag of every sector, including those with the application tag 0xFFFF.
Release 1.1 does not check a sector with that tag (see Error handling). The change is confined to the
guard checker, and the status codes, their priority and every other unit are as in release 1.0.
