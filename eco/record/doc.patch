diff --git a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -69,14 +69,14 @@
 Bits       Field                Description
 ========== ==================== ==================================================
 [15:0]     ``ue_id``            UE id from the headers
-[16]       ``aborted``          the UE was aborted; ``saturated``, ``first_at_peak`` and fields from [38:32] up are zero
+[16]       ``aborted``          the UE was aborted; ``saturated``, ``first_at_peak`` and fields from [31:28] up are zero
 [17]       ``saturated``        a map cell of this UE saturated
 [18]       ``first_at_peak``    no bin before the peak passed the first-path threshold
 [19]       reserved
 [22:20]    ``symbols``          symbols of this UE that reached the map, 0 to 4
 [23]       reserved
 [27:24]    ``exponent``         exponent of symbol 0 (0 when symbol 0 was not taken)
-[31:28]    reserved
+[31:28]    ``peak_shift``       peak shift ``K`` that the first-path search used, ``THRESH[11:8]`` as applied when the UE's symbol 0 starts computing
 [38:32]    ``peak_beam``        ``32 el + az`` of the peak
 [39]       reserved
 [45:40]    ``peak_delay``       delay bin of the peak
@@ -146,7 +146,7 @@
 ====== ================= ====== ============ ===================================================
 Offset Name              Access Reset        Fields
 ====== ================= ====== ============ ===================================================
-0x0000 ``ID``            RO     0x414F4102   block identifier and version
+0x0000 ``ID``            RO     0x414F4103   block identifier and version
 0x0004 ``CTRL``          RW     0            [0] ``enable``
 0x0008 ``GAIN``          RW     24           [5:0] power shift ``G``
 0x000C ``THRESH``        RW     64           [7:0] threshold factor ``F``, 1/16 units; [11:8] peak shift ``K``
@@ -187,6 +187,11 @@
 and the core applies it again when the fabric sends the registers after the
 release.
 
+A write of ``THRESH`` takes effect at a later UE, so each record gives in
+``peak_shift`` the ``K`` that its own search used. The value of the field
+for aborted UEs and across either reset is given in sections 1.9 and 2 of
+the Pamiers-AOA Specification.
+
 Every write to ``CTRL``, ``GAIN`` or ``THRESH``, and the release of either
 reset, makes the fabric send all three to the core. A write during a
 transfer is sent by a further transfer after it.
diff --git a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -293,9 +293,9 @@
 strictly greater than ``T'``. When no such bin exists, ``df = dp`` and the
 record's ``first_at_peak`` flag is set. The peak shift keeps a strong UE's
 threshold within a fixed ratio of its peak, so that a noise or sidelobe bin
-early on the peak beam is not taken as the first path. A cell can exceed
-``P >> K`` only when ``P`` is at least 2, and ``K`` = 0 leaves the search to
-``T`` alone. The peak unit
+early on the peak beam is not taken as the first path. ``P >> K`` is above 0
+only when ``P`` is at least ``2^K``, it raises ``T'`` only when it exceeds
+``T``, and ``K`` = 0 leaves the search to ``T`` alone. The peak unit
 finds it by reading bins ``dp - 1`` down to 0 of beam ``bp`` (at most 63
 reads).
 
@@ -327,6 +327,16 @@
 number of its symbols that reached the map and, when its symbol 0 was
 taken, its exponent. All other fields of an aborted record are zero.
 
+The field ``peak_shift`` (``rec_data[31:28]``) holds the peak shift ``K``
+that the first-path search of section 1.8 used for the UE, that is
+``THRESH[11:8]`` as latched at the UE's symbol 0. A write of ``THRESH``
+takes effect only at a later UE (section 1.11), and the field tells
+software which ``K`` produced each record. It is 0 in an aborted record,
+because an aborted UE has no search, whatever ``K`` is in force. Each
+record keeps its own ``K`` while it waits behind the record slice, so
+records of queued UEs with different ``K`` each carry their own value. With
+``THRESH[11:8]`` = 0 every record is that of release 1.2.
+
 1.10 Symbol and UE sequencing
 -----------------------------
 
@@ -449,6 +459,15 @@
 ``THRESH[7:0]`` = 64 for a factor of 4, peak shift 0) until the fabric sends the registers again, and
 then follows them, so a core reset alone leaves the peak shift that
 software wrote in ``THRESH`` in force from the first UE after the release.
+No UE starts before that transfer, which also enables the engine, so the
+first record after a core reset alone carries that ``K`` in
+``peak_shift``, unless its UE is aborted, whose record carries 0 (section
+1.9). Records not yet taken are lost with the record slice. ``rec_data``
+is not defined while ``rec_valid`` is low: in the two cycles after
+``rst_core_n`` falls it can still show the record that was taken or the
+one behind it, and it reads 0, ``peak_shift`` included, from the third
+``clk_core`` edge after the fall until the first record after the
+reset.
 
 2.3 Fabric reset
 ----------------
@@ -493,9 +512,16 @@
 boundary and sets the peak shift to 0. Every UE whose symbol 0 starts
 before the core takes that configuration uses the threshold factor and
 peak shift from before the reset, including UEs that start while the
-fabric is in reset, and keeps them to its record. A UE whose last symbol has not started by then is aborted with
+fabric is in reset, and keeps them to its record, unless the UE is
+aborted, whose record carries 0 in ``peak_shift``. A UE whose last symbol has not started by then is aborted with
 its record, as in section 1.11.
 
+A fabric reset alone does not touch the record path. A record that waits
+through the reset, or that a UE gives during it, carries the ``K`` of
+that UE in ``peak_shift``, from before the reset. UEs that start after
+the core takes the configuration sent at the release carry the reset
+value 0 until software writes ``THRESH`` again.
+
 2.5 Clock domain crossings
 --------------------------
 
@@ -918,3 +944,7 @@
 the peak shift of section 1.8 as a functional ECO on release 1.1's
 database, with the RTL change kept as a patch beside the frozen RTL. The
 run record Peak-Relative Threshold ECO gives the change and its layout.
+Release 1.3 adds the record field ``peak_shift`` of section 1.9 and the
+``ID`` value 0x414F4103, as a second patch applied after that of release
+1.2. With ``THRESH[11:8]`` = 0 every port shows what release 1.2 shows,
+apart from ``ID``.
