diff --git a/doc/interface.rst b/doc/interface.rst
index 85bef99..01101a9 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -71,7 +71,7 @@ Bits       Field                Description
 [15:0]     ``ue_id``            UE id from the headers
 [16]       ``aborted``          the UE was aborted; ``saturated``, ``first_at_peak`` and fields from [38:32] up are zero
 [17]       ``saturated``        a map cell of this UE saturated
-[18]       ``first_at_peak``    no bin before the peak passed the threshold
+[18]       ``first_at_peak``    no bin before the peak passed the first-path threshold
 [19]       reserved
 [22:20]    ``symbols``          symbols of this UE that reached the map, 0 to 4
 [23]       reserved
@@ -146,10 +146,10 @@ The registers are 32 bits wide, in the fabric domain, and reset by
 ====== ================= ====== ============ ===================================================
 Offset Name              Access Reset        Fields
 ====== ================= ====== ============ ===================================================
-0x0000 ``ID``            RO     0x414F4101   block identifier and version
+0x0000 ``ID``            RO     0x414F4102   block identifier and version
 0x0004 ``CTRL``          RW     0            [0] ``enable``
 0x0008 ``GAIN``          RW     24           [5:0] power shift ``G``
-0x000C ``THRESH``        RW     64           [7:0] threshold factor, 1/16 units
+0x000C ``THRESH``        RW     64           [7:0] threshold factor ``F``, 1/16 units; [11:8] peak shift ``K``
 0x0010 ``STATUS``        RO     0            [0] ``core_reset``, [1] ``enabled``, [2] ``idle``, [3] ``config_busy``
 0x0014 ``IRQ_STATUS``    W1C    0            [0] ``record``, [1] ``discard``, [2] ``abort``, [3] ``saturated``, [4] ``core_reset``
 0x0018 ``IRQ_ENABLE``    RW     0            [4:0] enable of each ``IRQ_STATUS`` bit
@@ -163,7 +163,11 @@ Offset Name              Access Reset        Fields
 ``enabled`` and ``idle`` are the core's applied enable and idle state as of
 the last status transfer; they are for software polling and never decide a
 steering access. ``config_busy`` is 1 while a configuration transfer is in
-flight or waiting. ``IRQ_STATUS.core_reset`` is set at every ``clk_fabric``
+flight or waiting. It rises at the second ``clk_fabric`` edge after the
+data phase of a write to ``CTRL``, ``GAIN`` or ``THRESH``, so a ``STATUS``
+read in the access right after such a write can still read 0, and
+software that waits for the transfer polls from the second access after
+the write. ``IRQ_STATUS.core_reset`` is set at every ``clk_fabric``
 edge at which ``STATUS.core_reset`` is 1, so a write that clears it has no
 effect while ``STATUS.core_reset`` is 1, and it reads 1 after a power-up in
 which the core leaves reset after the fabric. The ``IRQ_STATUS`` bits
@@ -177,6 +181,12 @@ while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, and follows it one
 what either reset does to the counts, are given in section 2.6 of the
 Pamiers-AOA Specification.
 
+``THRESH`` resets to 64, ``THRESH[7:0]`` = 64 for a factor of 4 with the peak shift 0,
+which leaves the first path to the noise threshold alone (section 1.8 of the
+Pamiers-AOA Specification). A core reset alone leaves ``THRESH`` as it is,
+and the core applies it again when the fabric sends the registers after the
+release.
+
 Every write to ``CTRL``, ``GAIN`` or ``THRESH``, and the release of either
 reset, makes the fabric send all three to the core. A write during a
 transfer is sent by a further transfer after it.
@@ -265,4 +275,6 @@ engine disable during a UE                the symbol in progress finishes, a UE
                                           is enabled, and the sequencer then drops those of the aborted UE as
                                           discards (section 1.11 of the Pamiers-AOA Specification)
 configuration write during a transfer     sent by a second transfer; the core applies the last one it gets
+``THRESH`` write during a UE              the UE keeps the threshold factor and peak shift latched at its symbol 0;
+                                          the first UE that starts after the core applies the write uses the new ones
 ========================================= ==================================================================
diff --git a/doc/specification.rst b/doc/specification.rst
index d771fcd..afecf3c 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -283,12 +283,19 @@ reads the whole map (512 line reads) and determines the following values.
   to the lower beam, then to the lower delay.
 - The noise floor ``N``: the sum of all 8,192 cells shifted right by 13
   (the mean, rounded down).
-- The threshold ``T = min((N x THRESH) >> 4, 0xFFFF)`` with ``THRESH`` the
-  8-bit register latched at the UE's first symbol.
-
-The first path ``df`` is the lowest delay bin below ``dp`` on beam ``bp``
-whose cell is strictly greater than ``T``. When no such bin exists,
-``df = dp`` and the record's ``first_at_peak`` flag is set. The peak unit
+- The threshold ``T = min((N x F) >> 4, 0xFFFF)`` with ``F`` the threshold
+  factor, ``THRESH[7:0]``.
+- The first-path threshold ``T'``, which is ``T`` when the peak shift
+  ``K = THRESH[11:8]`` is 0, and ``max(T, P >> K)`` when ``K`` is 1 to 15.
+
+``F`` and ``K`` are the values latched at the UE's first symbol. The first
+path ``df`` is the lowest delay bin below ``dp`` on beam ``bp`` whose cell is
+strictly greater than ``T'``. When no such bin exists, ``df = dp`` and the
+record's ``first_at_peak`` flag is set. The peak shift keeps a strong UE's
+threshold within a fixed ratio of its peak, so that a noise or sidelobe bin
+early on the peak beam is not taken as the first path. A cell can exceed
+``P >> K`` only when ``P`` is at least 2, and ``K`` = 0 leaves the search to
+``T`` alone. The peak unit
 finds it by reading bins ``dp - 1`` down to 0 of beam ``bp`` (at most 63
 reads).
 
@@ -365,7 +372,11 @@ enabled again. The aborted UE is closed. Its symbols that ingest has
 queued are dropped without a record when the sequencer reaches them after
 the engine is enabled again, and each is counted as a discard then. Any
 later symbol of the UE is discarded by rule 2 of section 1.10. ``GAIN``
-and ``THRESH`` are applied at UE boundaries.
+and ``THRESH`` are applied at UE boundaries: a UE
+uses the values that the core has applied when its symbol 0 starts, and
+keeps them to its record. A write of ``THRESH`` during a UE, to the
+threshold factor or the peak shift, therefore takes effect at the next UE
+that starts after the core has applied it.
 
 The core is idle when the sequencer is not computing, draining,
 searching or holding a UE whose peak search or aborted record waits for
@@ -434,8 +445,10 @@ every RAM enable is low.
 A core reset clears the tap buffer, the open UE, the queued symbols, the
 map state and the record slice. The map's contents are left as they are
 and are undefined for the next UE, whose symbol 0 writes every cell. The steering store is not cleared. The
-configuration returns to its reset values (engine disabled) until the
-fabric sends the registers again.
+configuration returns to its reset values (engine disabled,
+``THRESH[7:0]`` = 64 for a factor of 4, peak shift 0) until the fabric sends the registers again, and
+then follows them, so a core reset alone leaves the peak shift that
+software wrote in ``THRESH`` in force from the first UE after the release.
 
 2.3 Fabric reset
 ----------------
@@ -471,13 +484,16 @@ in the following table.
 Case                   Behaviour
 ====================== ======================================================
 core in reset          fabric registers keep working; steering accesses get ERROR without a handshake; ``STATUS.core_reset`` reads 1
-fabric in reset        the core keeps its applied configuration and finishes the UE in progress; status events are not reported
+fabric in reset        the core keeps its applied configuration and goes on starting and finishing UEs with it; status events are not reported
 either reset released  the fabric sends the whole configuration again, and the core applies it as in section 1.11
 ====================== ======================================================
 
 A fabric reset returns the registers to their reset values, so the
 configuration sent after it disables the engine at the next symbol
-boundary. A UE whose last symbol has not started by then is aborted with
+boundary and sets the peak shift to 0. Every UE whose symbol 0 starts
+before the core takes that configuration uses the threshold factor and
+peak shift from before the reset, including UEs that start while the
+fabric is in reset, and keeps them to its record. A UE whose last symbol has not started by then is aborted with
 its record, as in section 1.11.
 
 2.5 Clock domain crossings
@@ -493,7 +509,7 @@ seen the acknowledge of the previous one fall.
 ======================= ============ =========================================
 Channel                 Direction    Data
 ======================= ============ =========================================
-configuration           fabric→core  enable, gain shift, threshold (15 bits)
+configuration           fabric→core  enable, gain shift, threshold (19 bits)
 steering line           fabric→core  operation, line address, 256-bit line
 steering answer         core→fabric  accept, 256-bit line (on the acknowledge)
 status                  core→fabric  enabled, idle, four 8-bit event counts
@@ -898,4 +914,7 @@ review table or a failing test, and is recorded with that reason in
 runs/. Release 1.1 changed the RTL for the power goal that both sign-off
 configurations now carry, which release 1.0 missed, with the causes that
 the power breakdown ranks (``runs/power_breakdown.rst``). Its changes and
-their gains are recorded in ``runs/power_recovery.rst``.
+their gains are recorded in ``runs/power_recovery.rst``. Release 1.2 adds
+the peak shift of section 1.8 as a functional ECO on release 1.1's
+database, with the RTL change kept as a patch beside the frozen RTL. The
+run record Peak-Relative Threshold ECO gives the change and its layout.
