.. ----------------------------------------------------------------------------
.. memory_map.rst  Granule, macro and owner-map mapping of dawn_grf
.. ----------------------------------------------------------------------------

=========================================
Dawn-GRF memory map
=========================================

1. Banks and macros
===================

The register file holds 1,024 granules of 256 bits in four banks of 256
rows. Each bank is built from four fakeram_256x64 macros side by side, one
per 64-bit slice, so one row of a bank is one granule. Each bank also has
one fakeram7_64x28 owner map. The block thus has 20 macros, and no view of
fakeram7_256x256 is used anywhere in it.

The mapping rules are listed below. W is the thread's width (8, 16 or 32)
and lane i of a granule is bits 32i+31 to 32i.

.. table:: Mapping rules

   ================================ ==========================================================
   Item                             Mapping
   ================================ ==========================================================
   granule of register r, part p    g = base + r x W/8 + p
   row of granule g                 g div 4
   bank of granule g                (g + g div 4) mod 4
   granule at bank b, row n         4n + ((b - n) mod 4)
   macro of bank b, slice j         ``g_bank[b].u_bank.g_slice[j].u_sram.u_macro``
                                    (fakeram_256x64)
   macro address                    row
   macro bit k of slice j           granule bit 64j + k
   lanes of slice j                 2j on macro bits 31 to 0, 2j+1 on bits 63 to 32
   ================================ ==========================================================

Every granule therefore occupies the same address in the four macros of its
bank, with bits 64j+63 to 64j in the macro of slice j.

2. Rotation of the bank index
=============================

The bank index is the granule number plus its row, modulo 4. Each aligned
group of four granules (4n to 4n+3) still lies in four different banks. The
rotation matters for SIMD16 and SIMD32 threads, whose registers are two or
four granules apart. Part p of the three sources of one operation falls in
the granules base + r x W/8 + p. With a plain g mod 4 these would all lie in
one bank for SIMD32, and for SIMD16 whenever the three registers are all
even or all odd, which costs three bank cycles for every part. With the
rotation the row differs between the sources, and so does the bank. The
examples below are for a thread at base 0.

.. table:: Banks of the three sources of one part

   ================================== ============= ============= =============
   Operation                          Granules      g mod 4       Bank
   ================================== ============= ============= =============
   SIMD32, registers 1, 2, 3, part 0  4, 8, 12      0, 0, 0       1, 2, 3
   SIMD32, registers 1, 2, 3, part 3  7, 11, 15     3, 3, 3       0, 1, 2
   SIMD16, registers 0, 2, 4, part 1  1, 5, 9       1, 1, 1       1, 2, 3
   ================================== ============= ============= =============

Groups of four that are not aligned need not fall in four banks. Granules 3
to 6 lie in banks 3, 1, 2 and 3. The parts of one register are read in
different cycles, so this costs nothing within one operation.

3. Worked mapping
=================

The table below gives the place of granules 0 to 11 and of a few others,
in the bank macros and in the owner map of its bank (section 4).

.. table:: Worked mapping

   ========= ========= ========= ============= ========== ========= ==========
   Granule   Row       Bank      Macro address Owner word Field     Field bits
   ========= ========= ========= ============= ========== ========= ==========
   0         0         0         0             0          0         6 to 0
   1         0         1         0             0          0         6 to 0
   2         0         2         0             0          0         6 to 0
   3         0         3         0             0          0         6 to 0
   4         1         1         1             0          1         13 to 7
   5         1         2         1             0          1         13 to 7
   6         1         3         1             0          1         13 to 7
   7         1         0         1             0          1         13 to 7
   8         2         2         2             0          2         20 to 14
   9         2         3         2             0          2         20 to 14
   10        2         0         2             0          2         20 to 14
   11        2         1         2             0          2         20 to 14
   15        3         2         3             0          3         27 to 21
   16        4         0         4             1          0         6 to 0
   100       25        1         25            6          1         13 to 7
   255       63        2         63            15         3         27 to 21
   256       64        0         64            16         0         6 to 0
   513       128       1         128           32         0         6 to 0
   1,023     255       2         255           63         3         27 to 21
   ========= ========= ========= ============= ========== ========= ==========

4. Owner maps
=============

The owner map of bank b is the fakeram7_64x28 instance
``u_owner_map.g_owner[b].u_sram.u_macro``. It holds one 7-bit field for
each of the bank's 256 rows, four fields to a word. The layout is listed
below, for a granule at row n of bank b.

.. table:: Owner-map word

   ==================== =======================================================
   Item                 Mapping
   ==================== =======================================================
   word address         n div 4
   field k              n mod 4, at bits 7k+6 to 7k
   bit 7k+6             valid
   bits 7k+5 to 7k+2    slot
   bits 7k+1 to 7k      width code (0 SIMD8, 1 SIMD16, 2 SIMD32)
   ==================== =======================================================

A granule of a live thread has its field valid with the thread's slot and
width, and every other field is zero. Word w of the four banks together
holds the fields of granules 16w to 16w + 15, field k of bank b holding
granule 16w + 4k + ((b - k) mod 4). The allocator writes these four words
in one cycle, and it reads them first when the word also holds fields
outside the run that it writes. The register port reads word w of bank b
through OWNER_SEL and OWNER_DATA.

5. Placement
============

The bank macros form a 4 by 4 grid in which the row is the slice and the
column is the bank. The stripes run from north to south in the order slice
0, slice 1, control spine, slice 2 and slice 3, and the columns from west to
east are banks 0 to 3. Each owner map sits in the control spine below the
column of its bank. Every macro is placed mirrored (MY), so that its pins
face east. The place of every macro is listed below.

.. table:: Macro placement

   ============== ========= ================ ================ ================ ================
   Stripe         Lanes     Column 0 (west)  Column 1         Column 2         Column 3 (east)
   ============== ========= ================ ================ ================ ================
   slice 0        0, 1      bank 0, slice 0  bank 1, slice 0  bank 2, slice 0  bank 3, slice 0
   slice 1        2, 3      bank 0, slice 1  bank 1, slice 1  bank 2, slice 1  bank 3, slice 1
   control spine  none      owner map 0      owner map 1      owner map 2      owner map 3
   slice 2        4, 5      bank 0, slice 2  bank 1, slice 2  bank 2, slice 2  bank 3, slice 2
   slice 3        6, 7      bank 0, slice 3  bank 1, slice 3  bank 2, slice 3  bank 3, slice 3
   ============== ========= ================ ================ ================ ================

The column pitch is about 25.7 um (a 16.72 um macro and a 9 um channel), and
each slice stripe is about 50 um tall (a 42 um macro row and an 8 um
channel).
