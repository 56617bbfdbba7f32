Overflow mark on the voxel stream
=================================

This folder holds a late functional change of Kopje-VXP, the overflow mark, as patches and
generated files on the frozen RTL, testbench, model and cases. Revisions A4, B4, C4, A5, B5 and C5 carry it;
A3, B3 and C3 and every earlier revision do not, and their sources stay unchanged.

The change
----------

- ``vx_tdata[245]`` (bit 53 of output slot 3) is set on a beat whose voxel had at least one point
  dropped because the voxel was full, in the tile that the beat belongs to. Such a voxel holds four
  points, so its mask is 1111. Every other bit of [63:53] in every slot stays zero, and the overflow
  counts are unchanged. The mark never carries into another tile, across a buffer swap or a core
  reset.
- The top's ports, widths, pins and pin order do not change.
- The bank partition gets one output port, ``drn_overflow``, in its drain interface. It is valid in
  the cycle that ``drn_valid`` is high and belongs to that beat, like ``drn_data`` and ``drn_mask``.
- In the bank, the buffer control returns the overflow flag (bit 119) of the word that the drain
  reads, from the buffer that is being drained. The drain registers it beside the voxel word, keeps
  it in each queue entry beside the entry, and registers the head entry's flag with slot 3's beat.
  The drain still writes the whole word, flag included, to zero after the read, and the clear after
  a core reset still writes every word to zero.
- In the top, merge level one keeps each bank's flag beside the upper half of each input buffer
  entry and of its pair register; level two keeps it beside the upper half of each side buffer
  entry and of the main and skid output registers. The main register's flag drives
  ``vx_tdata[245]``.
- Each new register takes the clock gate of the register group that it joins, so it loads in the
  same cycles as the data of its beat. None of them has a reset: like the beat data, the flag is
  only read with a beat that loaded it.

Files
-----

``rtl.patch``
   The RTL change, applied after the assertion patches of ``eco/rtl`` to a copy of the RTL.
