=====================
Aitne-XTS interface
=====================

``aitne_xts`` has three streams, all valid/ready. A transfer takes place at a rising edge of the
stream's clock at which valid and ready are both high. The ingress stream and the status stream are in
clk_core, the egress stream in clk_media. The two clocks are asynchronous to each other.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 1.000 ns or slower
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_media
     - in
     - 1
     -
     - media clock, 1.250 ns or slower
   * - rst_media_n
     - in
     - 1
     - async
     - media reset, active low
   * - ingress_valid
     - in
     - 1
     - clk_core
     - a beat is offered
   * - ingress_ready
     - out
     - 1
     - clk_core
     - the beat is taken at an edge with ingress_valid high
   * - ingress_data
     - in
     - 256
     - clk_core
     - beat, byte i at bits [8i+7:8i]
   * - ingress_first
     - in
     - 1
     - clk_core
     - the beat is a packet header
   * - ingress_last
     - in
     - 1
     - clk_core
     - the beat is the last of its packet
   * - egress_valid
     - out
     - 1
     - clk_media
     - a beat is offered
   * - egress_ready
     - in
     - 1
     - clk_media
     - the media write buffer takes the beat
   * - egress_data
     - out
     - 128
     - clk_media
     - ciphertext block or PI beat, byte j at bits [8j+7:8j]
   * - egress_tag
     - out
     - 6
     - clk_media
     - command tag of the beat's sector
   * - egress_first
     - out
     - 1
     - clk_media
     - first beat of a part
   * - egress_last
     - out
     - 1
     - clk_media
     - last beat of a part
   * - egress_sector_first
     - out
     - 1
     - clk_media
     - the beat is block 0 of its sector
   * - egress_sector_last
     - out
     - 1
     - clk_media
     - the beat is the PI beat of its sector
   * - status_valid
     - out
     - 1
     - clk_core
     - a status word is offered
   * - status_ready
     - in
     - 1
     - clk_core
     - the command manager takes the word
   * - status_data
     - out
     - 48
     - clk_core
     - status word
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs, unused in the RTL
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs, tied to 0 in the RTL until the chains are stitched

.. list-table:: Port timing (functional mode)
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - input delay, ps
     - output delay, ps
   * - ingress_*
     - clk_core
     - 450
     - 450
   * - status_*
     - clk_core
     - 550
     - 550
   * - egress_*
     - clk_media
     - 500
     - 500
   * - other ports
     - either
     - half period
     - half period

Either clock may run slower than its rated period, at any ratio to the other. In shift mode both clocks
run at 10 ns and scan_en is high. Chains 0 to 14 are clocked by clk_core and
chain 15 by clk_media. The scan flops have only an inverting output, so a chain inverts the bit at
every flop.

Transfers and resets
--------------------

An offered egress beat or status word stays on the port unchanged until it is taken, except at a reset.
egress_valid and status_valid never depend on egress_ready and status_ready in the same cycle. The host
likewise holds an offered ingress beat unchanged until it is taken. A continuation header is
taken like any beat, and the beats behind it wait at the port (ingress_ready low) until every earlier
block has been loaded into the ring, every earlier packet has been fully processed and the parked
context has been read.

Both reset inputs are asserted asynchronously and must stay low for at least 2.5 ns, or, with slower
clocks, one core period plus one media period plus 0.25 ns. Either input
resets both domains. ingress_ready and egress_valid fall as soon as either input falls, so no transfer
is made at the edge where reset is applied. ingress_ready stays low until both domains are out of
reset. A beat or word in flight at the reset is lost, and the media write buffer sees a part without
its egress_last. After a reset no key slot is loaded, every namespace entry is cleared to key slot 0
and offset 0, no tag is parked, and beats are discarded until one with ingress_first.


Ingress packets
===============

Every packet starts on a new beat with a header beat (ingress_first high) and ends with ingress_last
high on its last beat. Unused bytes of the last beat are zero and are ignored, and so are the reserved
header bits. A beat without ingress_first where a header is expected is discarded.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 10 25 65

   * - type
     - packet
     - beats
   * - 0x01
     - write command
     - 1 + ceil((16 x length + 8 x PIs) / 32), PIs as given under `Write data`_
   * - 0x02
     - key schedule
     - 9
   * - 0x03
     - namespace entry
     - 1 (ingress_last on the header)

Write command header
--------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [7:0]
     - type
     - 0x01
   * - [13:8]
     - tag
     - command tag
   * - [16]
     - continuation
     - 1 if the command resumes the sector parked on its tag
   * - [23:20]
     - namespace
     - namespace table index (not used by a continuation)
   * - [63:32]
     - reference tag
     - expected host reference tag of the first sector (not used by a continuation)
   * - [87:64]
     - length
     - length in 16-byte blocks, nonzero

A new command starts at block 0 of a sector. Its namespace entry n gives key slot S and offset O at the
header. Sector k of the command (k = 0, 1, ...) then has:

* drive LBA = reference tag + O + k, modulo 2\ :sup:`32`
* expected host reference tag = reference tag + k, modulo 2\ :sup:`32`

A continuation starts at the block index of the sector parked on its tag and takes that sector's key
slot, drive LBA, expected reference tag, running tweak and partial CRCs from the park. Its later sectors
continue at +1. A command whose last sector does not reach its end leaves that sector parked on the
tag.

Key-schedule packet
-------------------

.. list-table:: Header
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [7:0]
     - type
     - 0x02
   * - [12:8]
     - key slot
     - 0 to 31
   * - [16]
     - schedule
     - 0 for K1 (data key), 1 for K2 (tweak key)

Eight data beats follow the header. Round key r (0 to 14) is in data beat r div 2 (counted from 0 after
the header), at bits [128 x (r mod 2) + 127 : 128 x (r mod 2)].

.. list-table:: Key data beats
   :header-rows: 1
   :widths: 20 40 40

   * - data beat
     - bits [127:0]
     - bits [255:128]
   * - 0
     - k0
     - k1
   * - 1
     - k2
     - k3
   * - 2
     - k4
     - k5
   * - 3
     - k6
     - k7
   * - 4
     - k8
     - k9
   * - 5
     - k10
     - k11
   * - 6
     - k12
     - k13
   * - 7
     - k14
     - zero

Round key r is the words w[4r] to w[4r+3] of the AES-256 key expansion (FIPS 197, Section 5.2), as the
16 bytes in FIPS 197 order with byte j at bits [8j+7:8j].

Namespace-entry packet
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [7:0]
     - type
     - 0x03
   * - [11:8]
     - index
     - namespace table entry, 0 to 15
   * - [20:16]
     - key slot
     - 0 to 31
   * - [63:32]
     - offset
     - reference-tag offset O

Write data
----------

After the header, the command's bytes are packed contiguously from byte 0 of the first data beat. For
each sector touched come its data bytes, and then the sector's 8-byte PI right after its last data byte
if the command reaches the sector's end. The command's last sector may end on any block boundary.

Let i be the starting block index (0 for a new command, the parked index for a continuation). Counting
bytes from 0 at the first data beat, with beat = offset div 32 and byte in beat = offset mod 32:

* data block j of the command (j = 0 to length - 1) is at offset 16 j + 8 floor((i + j) / 256)
* the m-th PI of the command (m = 1, 2, ...) is at offset 16 (256 m - i) + 8 (m - 1)
* PIs = floor((i + length) / 256)

.. list-table:: Example, new command (i = 0)
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - offset
     - data beat
     - byte in beat
   * - sector 0, block 0
     - 0
     - 0
     - 0
   * - sector 0, PI
     - 4,096
     - 128
     - 0
   * - sector 1, block 0
     - 4,104
     - 128
     - 8
   * - sector 1, PI
     - 8,200
     - 256
     - 8
   * - sector 2, block 0
     - 8,208
     - 256
     - 16
   * - sector 3, block 0
     - 12,312
     - 384
     - 24
   * - sector 3, PI
     - 16,408
     - 512
     - 24
   * - sector 4, block 0
     - 16,416
     - 513
     - 0

.. list-table:: Ingress PI (8 bytes in stream order)
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - field
   * - 0 to 1
     - guard, big-endian (byte 0 = guard[15:8])
   * - 2 to 3
     - application tag, big-endian
   * - 4 to 7
     - reference tag, big-endian (byte 4 = tag[31:24])


Data transform
==============

A 16-byte block is the bytes b0 to b15 in stream order, with byte j at bits [8j+7:8j]. It is the AES
input and output block in that order, so b0 is s(0,0), b1 is s(1,0) and b4 is s(0,1) of the state
(FIPS 197, Section 3.4).

Block j (0 to 255) of a sector is encrypted as C = AES-256-Enc(K1, P xor T\ :sub:`j`) xor T\ :sub:`j`,
with T\ :sub:`0` = AES-256-Enc(K2, D) (IEEE Std 1619, Section 5.3). D is the sector's drive LBA as a
little-endian 128-bit integer: byte 0 is lba[7:0], bytes 1 to 3 hold the rest, and bytes 4 to 15 are
zero. T\ :sub:`j+1` is T\ :sub:`j` times alpha (IEEE Std 1619, Section 5.2). With bit 0 as the least
significant bit of byte 0, the 128-bit vector is shifted left by one bit, and if bit 127 was set, 0x87 is
XORed into byte 0.

Guards are CRC-16 T10-DIF (SBC-3, Section 4.22.4) with polynomial 0x8BB7, initial value 0, no
reflection and no final XOR, over the sector's 4,096 bytes fed most significant bit first in stream
order. The check value for the ASCII string "123456789" is 0xD0DB. The host guard is checked over the
plaintext, and the new guard is computed over the ciphertext.


Egress
======

Every sector is sent as 256 ciphertext beats (blocks 0 to 255 in order) and one PI beat. A part is a
run of beats of one sector with no beat of another part between them; egress_valid may be low between
its beats. A sector that comes with one command is one part
of 257 beats. A sector split across commands is sent as several parts, in the order of the commands,
and only the part that ends the sector carries the PI beat. Parts appear on egress in the order in
which their commands arrived at ingress, and every beat carries its markers and egress_tag.

.. list-table:: Markers
   :header-rows: 1
   :widths: 25 75

   * - signal
     - high on
   * - egress_first
     - the first beat of every part
   * - egress_last
     - the last beat of every part, which is the PI beat for the part that ends the sector
   * - egress_sector_first
     - block 0 of the sector, only in the part that starts the sector
   * - egress_sector_last
     - the PI beat of the sector
   * - egress_tag
     - every beat, the command tag of the part

A ciphertext beat carries one block, byte j at bits [8j+7:8j].

.. list-table:: PI beat
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [7:0]
     - new guard[15:8]
   * - [15:8]
     - new guard[7:0]
   * - [23:16]
     - application tag[15:8]
   * - [31:24]
     - application tag[7:0]
   * - [39:32]
     - drive LBA[31:24]
   * - [47:40]
     - drive LBA[23:16]
   * - [55:48]
     - drive LBA[15:8]
   * - [63:56]
     - drive LBA[7:0]
   * - [127:64]
     - zero

The new guard is the CRC over the sector's 4,096 ciphertext bytes, inverted bit by bit when the
sector's status code is not 0. The application tag is the host's, passed through.


Status
======

.. list-table:: Status word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [5:0]
     - tag
   * - 6
     - unchecked: 1 in a sector's word when the PI that ends the sector carries the application tag
       0xFFFF, so that its guard and reference tag were not checked (release 1.3)
   * - 7
     - zero
   * - [11:8]
     - code
   * - [15:12]
     - zero
   * - [47:16]
     - drive LBA of the sector, 0 for a status-only word

.. list-table:: Status codes
   :header-rows: 1
   :widths: 7 18 50 25

   * - code
     - name
     - when
     - egress
   * - 0
     - good
     -
     - sector written
   * - 1
     - guard error
     - the host guard differs from the CRC of the plaintext, and the application tag is not 0xFFFF
     - written, new guard inverted
   * - 2
     - reference tag error
     - the PI reference tag differs from the expected host reference tag, and the application tag is
       not 0xFFFF
     - written, new guard inverted
   * - 3
     - key not loaded
     - K1 or K2 of the sector's key slot is not loaded
     - written, new guard inverted; the ciphertext is undefined, and the new guard covers the
       ciphertext as sent
   * - 4
     - key changed
     - a resumed sector's K1 generation differs from the one at the park
     - finished, new guard inverted
   * - 5
     - truncated
     - the write packet ended early, and the open sector was filled with zero bytes (data and PI)
     - written, new guard inverted
   * - 6
     - no park
     - a continuation with nothing parked on its tag, dropped up to ingress_last
     - none
   * - 7
     - park lost
     - a new command on a tag that has a parked sector, the park is cleared and the command runs
     - none
   * - 8
     - packet error
     - unknown type, zero length, a key packet that is not 9 beats or a namespace packet that is not 1
       beat (dropped), or a write packet longer than its header (surplus discarded after the command).
       A zero-length continuation reports code 8 alone, whether or not its tag has a park.
     - none

The application tag 0xFFFF is the escape value of Type 1 protection (SBC-3, Section 4.22). A sector
whose PI carries it is not checked and never reports code 1 or 2. In every other respect it is handled
like any sector. It is encrypted and written, its new guard is the CRC of the ciphertext and is
inverted only when code 3, 4 or 5 applies, and the application tag 0xFFFF is passed through. Every
other application tag is checked. The tag is taken from the PI that ends the sector, and the outcomes
for a split, resumed or truncated sector are given under `Ordering and contention`_. Release 1.0
checked every sector.

Bit 6 of the status word (unchecked) marks such a sector, so that the controller can count the sectors
written without a PI check. It is 1 in a sector's word whose ending PI carries 0xFFFF, whatever its code
(codes 3 and 4 can still apply), and 0 in every other sector's word. A truncated sector's word has it at
0, since the zero bytes that fill the sector give an application tag of 0x0000. A status-only word always
has it at 0. Releases 1.0 to 1.2.1 send bit 6 as 0.

A sector with several faults reports the largest of codes 1 to 5 that apply to it. A status-only word
carries the tag of its header, or 0 when the packet has no tag, and a drive LBA of 0. Codes 6 to 8 are
always status-only. Code 5 is status-only when the truncated packet has no open sector (every sector that
it reached got its PI, or no block was received). A sector is open until its PI is received, so a packet
cut after a sector's block 255 and before its PI completes that sector with a zero PI and sends a sector
word with code 5.

One status word is sent for every sector, after the media side has read its PI beat. A parked part sends
no status, and the sector's word comes when its last part's PI beat has been read. Status-only words are
sent in stream order with the sector words, each once every earlier sector's PI beat has been read. A
code 7 word precedes the sectors of the command that caused it, and a code 8 word for a long write
packet follows them.


Ordering and contention
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - key schedule against blocks in flight
     - The key stores are written only after every earlier data and tweak block has left the staging
       buffer, the injector and the ring. Earlier blocks finish under the old schedule, later blocks
       wait for the write and use the new one. The tweak look-ahead does not pass a key packet.
   * - key write against key-store reads
     - They cannot meet, because nothing is loaded into the ring while keys are written.
   * - key schedule against the loaded-flag check
     - Stream order. A sector before the key packet sees the flags as they were, a sector after it
       sees the slot loaded.
   * - namespace write against commands
     - Stream order at the header. A write header that comes after the namespace packet uses the new
       entry, and one before it keeps the old entry for all its sectors, even those still in the
       data path.
   * - park against resume on one tag
     - The beats behind a continuation header are taken only when the injector is idle and the front is
       empty, so the park word has been written. A read of the last parked tag is served by the park register. The
       resume always sees the whole park word.
   * - new command against a parked tag
     - Status-only word with code 7, the park is cleared, then the new command runs.
   * - continuation against a tag without a park
     - Status-only word with code 6, the packet is dropped up to ingress_last.
   * - key reload against a parked sector
     - A K1 reload of the sector's key slot changes the generation, and the resumed sector is finished
       under the new key with code 4. A K2 reload does not affect it.
   * - application tag escape against a split sector
     - The PI comes with the last part and the guard covers the plaintext of all parts, so the last
       part's application tag decides. A resumed sector whose parked partial CRC would fail the guard
       is escaped and reports no code 1. Earlier parts carry no PI and are never escaped on their own.
   * - application tag escape against truncation
     - The open sector's PI is filled with zero bytes, so its application tag is 0x0000. The sector is
       not escaped and reports code 5 as before.
   * - application tag escape against key faults
     - Codes 3 and 4 still apply to an escaped sector, and its new guard is inverted.
   * - staging read against staging write
     - The read for the injector wins. ingress_ready is low in that cycle, and the beat waits.
   * - credits against egress and status back-pressure
     - No block is loaded without its FIFO room and status entry reserved, and the ring never stalls.
       Back-pressure stops the loads, fills the staging buffer and lowers ingress_ready.
   * - egress FIFO write against read
     - No conflict. The FIFO has one port in each clock, and it never fills because every entry is
       reserved before its load.
   * - parts of different commands on egress
     - Parts are sent whole, in the order of their commands at ingress.
   * - status-only words against sector words
     - Stream order, each once every earlier sector's PI beat has been read.
   * - reuse of a tag that has no park
     - Allowed, and the order is free. A tag may be reused while earlier commands on it are still in
       the data path, and their words come in stream order.
   * - rst_core_n against traffic
     - Both domains are reset. A beat offered in the reset cycle is not taken. Sectors in flight are
       lost, the media write buffer sees a part without egress_last, and beats are discarded until
       one with ingress_first.
   * - rst_media_n against traffic
     - As for rst_core_n. A media reset in mid-packet does not let plaintext be taken as a header.
   * - rst_core_n against rst_media_n
     - Free. Both together act as either alone, and each domain leaves reset through its own
       synchronizer. ingress_ready waits for both.
   * - status word offered at the reset edge
     - If a word is taken at the edge where reset is applied, it is a complete and valid word.
