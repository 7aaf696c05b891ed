..
   ==========================================================================
   README.rst    Revision B source patches
   ==========================================================================

==========================
Revision B source patches
==========================

Revision B is the base RTL with the patches in this folder applied.
``make eco-sources`` copies ``rtl/`` and ``tb/`` to ``build/eco/`` and
applies every ``eco/*.patch`` there in name order with ``patch -p1``, so the
frozen sources stay as they are and make still rebuilds the base layout.

The patches are listed below.

===============  ==============================================================
Patch            Change
===============  ==============================================================
``rtl.patch``    Starvation guard in the node-bank arbiters, with a two-bit
                 loss count in each find thread, and the REVISION register
                 at offset 0x20, which reads 1
``tb.patch``     The contention run requires every wait to stay within 12
                 cycles instead of requiring a starved thread, and the
                 register run expects REVISION to read 1
===============  ==============================================================

The RTL patch is generated from two copies of ``rtl/``, ``a/rtl`` holding the
base files and ``b/rtl`` the revision B files, in the folder that holds both,
and the bench patch in the same way from two copies of ``tb/``. Its banner
comes first, where the patch command skips it, and its headers carry no time
stamps, so a regenerated patch compares equal::

    rule=$(printf '=%.0s' $(seq 76))
    { printf '# %s\n# %s\n# %s\n' "$rule" \
        "rtl.patch    Revision B guard and revision register, see eco/README.rst" "$rule"
      diff -ru a/rtl b/rtl | sed -E '/^(---|\+\+\+) /s/\t.*//' | grep -v '^diff -ru'
    } > rtl.patch

The guard keeps every register of the base RTL with its name and logic and
adds only ``loss_count`` (two bits) in each ``g_thread[i].u_thread``. In each
bank port it masks requests ahead of the base priority chain, which is left
as it was. Its rule is given in the MRU Specification, section 5.3 (Bank
ports and arbitration).

The register file decodes offset 0x20 as REVISION, a constant 1 in the read
mux, so the read data register ``cfg_rdata[0]`` is the only register whose
next state changes. The base revision leaves the offset reserved, where it
reads 0 (MRU Interface, section 4.2).
