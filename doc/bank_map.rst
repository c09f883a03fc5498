=================
ARE Tile Bank Map
=================

1 Staging
=========

1.1 Banks and macros
--------------------

Staging holds the tile's own gradient chunks in two groups. Group t holds the
contexts whose bit 0 is t and is read only by the lane that adds their phase 1.
Each group has three logical banks of 256 words of 128 bits, and each bank is
made of two ``fakeram_256x64`` macros on one address. The twelve macros are
listed below.

======================================= ===== ==== ======== =====================================
Macro                                   Group Bank Bits     Reader
======================================= ===== ==== ======== =====================================
staging group 0 bank 0 low half         0     0    63:0     row lane with ``add_phase`` 0 (R1)
staging group 0 bank 0 high half        0     0    127:64
staging group 0 bank 1 low half         0     1    63:0
staging group 0 bank 1 high half        0     1    127:64
staging group 0 bank 2 low half         0     2    63:0
staging group 0 bank 2 high half        0     2    127:64
staging group 1 bank 0 low half         1     0    63:0     column lane with ``add_phase`` 0 (C1)
staging group 1 bank 0 high half        1     0    127:64
staging group 1 bank 1 low half         1     1    63:0
staging group 1 bank 1 high half        1     1    127:64
staging group 1 bank 2 low half         1     2    63:0
staging group 1 bank 2 high half        1     2    127:64
======================================= ===== ==== ======== =====================================

1.2 Slots
---------

A group is divided into 48 slots of 16 words. Slot q takes row block
q div 3, which is rows 16 (q div 3) to 16 (q div 3) + 15, and shares it with
the two other slots of the block. Word i of slot q is held in row
16 (q div 3) + i of bank (q + i) mod 3, so the words of a slot rotate over the
three banks and every row of a block holds one word of each of its slots. The
slot held by each bank in row 16 r + i of block r is given below.

============== ======= ======= =======
Row 16 r + i   Bank 0  Bank 1  Bank 2
============== ======= ======= =======
i mod 3 = 0    3r      3r + 1  3r + 2
i mod 3 = 1    3r + 2  3r      3r + 1
i mod 3 = 2    3r + 1  3r + 2  3r
============== ======= ======= =======

1.3 Contexts and slices
-----------------------

Context c lies in group t = c[0] and uses third j = (c >> 1) mod 3 of it.
Slice s (0 to 31) of the context is first given a place p = 16 u + s[3:0].
The half u is bit 3 of s[4:1] + h (4 bits), so the two slices of a beat keep
one pair and the rotation h of the group decides only which half a pair takes:

    h = ~((o - 1) >> 1) (4 bits) for an adder at position o + 1

    h = (8 - ((o + 1) >> 1)) mod 16 for an adder at any other position

Here o is the ``origin`` of the group's phase-1 adder, the lowest lane of
dimension t with ``add_phase`` 0, and a group without such a lane has h = 0,
which puts slice s at place s.
Place p goes into slot q = (16 j + p) mod 48, and word i of the slice into row
16 (q div 3) + i of bank (j + p + i) mod 3. The bank equals (q + i) mod 3
because 16 and 48 leave the residues 1 and 0 modulo 3. A lane that reads the
16 words of a slice back to back, as a chain arrives on a ring, therefore reads
the three banks in turn. The slots of each third follow.

======= ============================== ==============================
Third j Places 0 to 15 in slots        Places 16 to 31 in slots
======= ============================== ==============================
0       0 to 15                        16 to 31
1       16 to 31                       32 to 47
2       32 to 47                       0 to 15
======= ============================== ==============================

Contexts 0, 1, 6, 7, 12, 13 and so on use third 0, contexts 2, 3, 8, 9 and so
on third 1, and contexts 4, 5, 10, 11 and so on third 2. Two contexts of a
group in number order share one third. The later one stages its places 0 to
15 as the earlier one's places 16 to 31 are read, and its places 16 to 31 in
the third that is free. With 40 or 64 contexts this also holds at the wrap
from the last context number of a group back to 0 or 1. With 80 contexts,
contexts 78 and 0 (and 79 and 1) use the same two thirds, so the wrap waits
for the whole earlier context.

An adder at position o + 1 reads a context's slices in line order: o first,
then o - 1, o - 2 and so on, and o + 1 last. An adder at position o - 1 reads
them in the opposite order, from o up to o - 1. Either rotation puts the 16
slices that the adder reads first, within its first 17 reads, in the upper
half, at places 16 to 31, so the slots that the next context reuses free as
early at every origin as at origin 31. The rotations of some origins are
listed below.

====== ============= ========================= ============= =========================
Origin Rotation,     Slices at places 16 to    Rotation,     Slices at places 16 to
       position o+1  31, position o+1          position o-1  31, position o-1
====== ============= ========================= ============= =========================
31, 0  0             16 to 31                  8             0 to 15
1, 2   15            18 to 31, 0 and 1         7             2 to 17
19, 20 6             4 to 19                   14            20 to 31, 0 to 3
21, 22 5             6 to 21                   13            22 to 31, 0 to 5
29, 30 1             14 to 29                  9             30, 31, 0 to 13
====== ============= ========================= ============= =========================

The half of each slice pair is registered for each group from the core-side
copy of the configuration, one bit a pair. The bits are held while the group
has a context that is not FREE or an OPEN of one of its contexts is taking
effect, so every beat and read of a context use one map. A load of the copy
while a context of the group is OPEN changes the group's map only once every
context of the group is FREE.

1.4 Ingest beats
----------------

Beat b of a context (m = b[7:4], i = b[3:0]) carries word i of slice 2m in
``tm_in_data[127:0]`` and word i of slice 2m + 1 in ``tm_in_data[255:128]``.
The two slices take places 2n and 2n + 1 with n = 8 u + m[2:0], so they fall
in adjacent slots, q and q + 1 with q even, and their words i lie in banks
(q + i) mod 3 and (q + i + 1) mod 3, which always differ.

1.5 Slot use
------------

A slot is free when it holds no unread word. A beat is written only into free
slots or into slots that the same context is already filling, and it waits
otherwise. Every staged word is read exactly once, and a slot is free again
after its 16th read. ABORT frees every slot that the context still holds. The
order of access to a bank is given in the ARE Tile Specification, section 6.

2 Partial bank
==============

2.1 Address map
---------------

Each partition has a partial bank of 256 words of 128 bits. It is made of two
macros on one address, the partial bank low half for bits 63:0 and the high
half for bits 127:64. Its address map follows.

=============== ===================================================================
Address         Contents
=============== ===================================================================
16 r + i        operand region r (0 to 7), word i (0 to 15) of the owned slice of a
                context with c[3:1] = r
128 + c         result word of context c
=============== ===================================================================

The operand region of context c lies in the bank of the lane that adds c's
phase 2, and its result in the bank of the opposite partition. Each operand
bank holds only one set type (ARE Tile Specification, section 2.2), so the
contexts that share a region are those equal modulo 16. A turned sum of word
i is written at {0, c[3:1], i}, a phase-2 chain of sub-slice k reads
{0, c[3:1], k[4:1]}, and a result is written at {1, c[6:0]}.

3 Examples
==========

3.1 Context 5, slice 7, word 3
------------------------------

Context 5 has c[0] = 1, so it is column-first and lies in staging group 1,
which the column lane with ``add_phase`` 0 reads. In this tile that lane has
position 7 and origin 6, so the group's rotation is h = ~((6 - 1) >> 1) = 13.
Slice 7 is in pair 3, and 3 + 13 = 16 has bit 3 clear in 4 bits, so the slice
takes place 7 in the lower half. The context's third is j = (5 >> 1) mod 3 = 2.
Place 7 goes into slot q = (32 + 7) mod 48 = 39, which takes rows 208 to 223.
Word 3 is in bank (2 + 7 + 3) mod 3 = 0, row 16 x 13 + 3 = 211. The word is
therefore held in row 211 of staging group 1 bank 0, with bits 63:0 in the low
half and bits 127:64 in the high half. Words 4 and 5 of the slice follow in
row 212 of bank 1 and row 213 of bank 2.

Its word index is 7 x 16 + 3 = 115. Slice 7 is 2m + 1 with m = 3, so the word
arrives in ``tm_in_data[255:128]`` of beat 51 (m = 3, i = 3). The same beat
carries word 3 of slice 6 in ``tm_in_data[127:0]``, which takes place 6 and
goes into slot 38, row 195 of bank (2 + 6 + 3) mod 3 = 2. A phase-1 flit of
this word carries tag 0x0A73 on a column link.

The tile owns slice 7 on its column, so the phase-1 sum of this word ends
there. It is turned into the bank of the row lane with ``add_phase`` 1 at
address {0, 010, 0011} = 35. In phase 2, sub-slices 6 and 7 (k[4:1] = 3) read
that word, sub-slice 6 adding elements 0 and 1 and sub-slice 7 elements 2 and
3. A phase-2 flit of sub-slice 7 carries tag 0x0A07 on a row link. With 64
contexts, region 2 of that bank is shared by contexts 5, 21, 37 and 53.

3.2 Context 12, result
----------------------

Context 12 has c[0] = 0, so it is row-first. Its phase 2 is added by the
column lane with ``add_phase`` 1, whose bank holds its operands in region
c[3:1] = 6, addresses 96 to 111. The result is written by the opposite column
lane, the one with ``add_phase`` 0, into its own bank at address
{1, 0001100} = 140.

A RESULT request for context 12 reads address 140 of that bank once the
context is COMPLETE. The response carries op 0, context 12, state 5 and result
valid 1, with the result word in bits 127:0, and the context becomes FREE. The
final sums are elements 2k[0] and 2k[0] + 1, where k is the ``position`` of
the column lane with ``add_phase`` 1. For k = 9 they are elements 2 and 3, in
bits 95:64 and 127:96.

In staging, context 12 uses group 0 and third (12 >> 1) mod 3 = 0, so slice s
lies in the slot of its place p and its word i in bank (p + i) mod 3.
