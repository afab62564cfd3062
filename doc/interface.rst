Interface
=========

``rag_guard`` takes one header window per ``clk`` cycle from the parser and
returns one verdict for it exactly 16 cycles later. Neither side can stall the
other. Tables, port roles and counters are reached over APB on ``pclk``, which
is asynchronous to ``clk``. This document gives everything that can be seen at
the ports, and is the reference for the testbench and the reference model.

Ports
-----

Window (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ==================================================================
Port           Width Meaning
============== ===== ==================================================================
hdr_valid      1     a window is presented in this cycle
hdr_data       1024  the window; byte *i* is ``hdr_data[1023-8i -: 8]``
hdr_port       6     ingress port (0 to 63; the switch uses 0 to 51)
hdr_profile    8     VLAN profile, the row index of the source and prefix tables
hdr_handle     16    packet handle, returned with the verdict
hdr_ipv4       1     the packet is IPv4 (ignored for a continuation)
hdr_cont       1     the window is a continuation of a held packet
hdr_tag        10    for a continuation, the tag that its hold verdict returned
============== ===== ==================================================================

A first window starts at L3 byte 0. A continuation starts at the L3 offset
that the hold verdict gave in ``vd_resume``. The RA checks and the option
walk ignore bytes past the end of the packet. The header walk and the class
do not consult *E*, so headers that lie past it are walked from the window's
bytes. All inputs are sampled on the rising edge of ``clk`` and are
registered at the port.

Verdict (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ==================================================================
Port           Width Meaning
============== ===== ==================================================================
vd_valid       1     a verdict is presented in this cycle
vd_handle      16    ``hdr_handle`` of the window
vd_verdict     2     0 pass, 1 drop, 2 hold (3 is never driven)
vd_reason      4     reason code (see `Reason codes`_)
vd_tag         10    hold only: ``{index[5:0], generation[3:0]}``, else 0
vd_resume      11    hold only: L3 offset from which the packet is re-presented, else 0
============== ===== ==================================================================

A window sampled at rising edge *k* has its verdict launched from the output
register at edge *k* + 16, for every window, continuations included. When no
verdict is due, ``vd_valid`` and every other ``vd_*`` output are 0.

APB (north edge, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== =========================================================
Port             Width Meaning
================ ===== =========================================================
pclk             1     APB clock, 50 MHz
presetn          1     APB reset, active low
apb_sel          1     PSEL
apb_enable       1     PENABLE
apb_write        1     PWRITE
apb_addr         16    PADDR, byte address; bits 1:0 are ignored
apb_wdata        32    PWDATA
apb_rdata        32    PRDATA, valid in the cycle that apb_ready is high
apb_ready        1     PREADY
apb_slverr       1     PSLVERR, valid in the cycle that apb_ready is high
================ ===== =========================================================

The slave follows APB3 without PPROT or PSTRB. Every access, register or
table, crosses into the ``clk`` domain, so ``apb_ready`` is low for the first
few ``pclk`` cycles of every access phase; the number depends on the phase of
the two clocks and is not specified. Outside the last cycle of an access
phase ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` are 0.

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

============== ===== =========================================================
Port           Width Meaning
============== ===== =========================================================
clk            1     core clock, 175 MHz
rst_n          1     core reset, active low
scan_en        1     scan shift enable; also the test enable of every clock gate
test_mode      1     test mode: resets come straight from the ports, SRAMs disabled
scan_in        17    scan chain inputs; chains 0 to 15 on ``clk``, chain 16 on ``pclk``
scan_out       17    scan chain outputs
============== ===== =========================================================

In functional operation ``scan_en`` and ``test_mode`` are 0. The chains are
inserted in the layout; in the RTL ``scan_out`` is 0.

Window processing
-----------------

Classification
~~~~~~~~~~~~~~

An IPv6 window is walked from the fixed header (next header at byte 6, first
header at byte 40) through at most six extension headers. These next-header
values are extension headers:

========== ====================== ===========================================
Value      Header                 Length in bytes
========== ====================== ===========================================
0          Hop-by-Hop Options     (byte 1 + 1) x 8
43         Routing                (byte 1 + 1) x 8
44         Fragment               8
51         Authentication         (byte 1 + 2) x 4; a length that is not a
                                  multiple of 8 is a chain error
60         Destination Options    (byte 1 + 1) x 8
135        Mobility               (byte 1 + 1) x 8
139        HIP                    (byte 1 + 1) x 8
140        Shim6                  (byte 1 + 1) x 8
253, 254   experimental           (byte 1 + 1) x 8
========== ====================== ===========================================

Any other value is the upper-layer protocol. A seventh extension header is a
chain error, wherever it starts, since the sixth header's next-header field
already names it. Every header starts at a multiple of 8 bytes. The packet end *E*
is 40 plus the payload length (bytes 4 and 5), or 4,095 when the payload
length is 0. *E* is saturated at 4,095, and an option's end is compared with
*E* as it is, so an option that ends beyond *E* is MALFORMED even where its end
is above 4,095. The window covers L3
bytes *B* to *B* + 127, where *B* is 0 for a first window and the resume
offset for a continuation.

The walk is *open* when the header that it has reached, extension or upper
layer, starts at or beyond *B* + 128. An open walk gives a chain hold (below).

A Fragment header with a non-zero offset (bits 15:3 of bytes 2 and 3) ends the
walk: the packet is a *non-first fragment*. One with offset 0 and the M flag
(bit 0 of byte 3) set makes the packet a *first fragment*, and the walk goes
on. Offset 0 with M clear is an atomic fragment and changes nothing.

An IPv4 window (``hdr_ipv4`` = 1) with version 4 and IHL of 5 or more has its
upper layer at IHL x 4 and packet end at the total length. Offset bits 12:0 of
bytes 6 and 7 non-zero make a non-first fragment; offset 0 with MF (bit 13)
set a first fragment. IPv4 packets are never held. Any other IPv4 window is
*other*.

The upper-layer header gives the packet's class:

===================== =================================================================
Class                 Rule
===================== =================================================================
RA                    IPv6, next header 58, ICMPv6 type (byte 0) 134
DHCPv6 server         IPv6, next header 17, UDP source port 547 or destination port 546
DHCPv4 server         IPv4, protocol 17, UDP source port 67 or destination port 68
non-first fragment    as above, IPv4 or IPv6
other                 everything else, including ESP (50) and an IPv4 window that
                      is not version 4 or has IHL below 5
===================== =================================================================

RA, DHCPv6 server and DHCPv4 server are the *guarded* classes. A server
message is recognized by either port, so that a rogue server cannot escape
the filter by sending from another source port.

Policy
~~~~~~

The first failed check, in the order of the table, gives the reason. A
packet that fails none passes.

========================= ======================================================================
Class                     Checks, in order
========================= ======================================================================
RA                        BUSY, DISABLED, ROLE (port has the router role), HOPLIMIT (hop limit
                          byte 7 is 255), SOURCE (source is fe80::/10 and its interface
                          identifier is in the table as a router for the profile), FRAGMENT
                          (the packet is not a first fragment), MALFORMED, RAFLAGS (release
                          1.1, see `RA flag policy`_), PREFIX
DHCPv6 server             BUSY, DISABLED, ROLE (server role), SOURCE (interface identifier in
                          the table as a DHCPv6 server)
DHCPv4 server             BUSY, DISABLED, ROLE (server role), SOURCE (IPv4 source address in the
                          table as a DHCPv4 server)
non-first fragment        the recorded verdict of its first fragment, else pass
other                     pass
========================= ======================================================================

A chain error is dropped with CHAIN whatever CTRL.enable is.

An RA is MALFORMED when its code (byte 1) is not 0, when *E* is less than the
ICMPv6 offset plus 16, or when the option walk of this window (see `RA options
and holds`_) meets an option of length 0, an option that ends beyond *E*, or a
prefix-information option (type 3) whose length is not 4. A prefix-information
option that a slot checks is MALFORMED when its prefix length (byte 2) is
above 128, and fails PREFIX unless some valid entry of the profile's prefix
row, with length *L* of at most 64, has *L* no longer than the option's prefix
length and equals the option's prefix (bytes 16 to 23) in its first *L* bits.

A packet whose lookup was displaced by a table access (see `Table access`_)
is dropped with BUSY whatever its class. Lookups are made by windows that
reach a guarded class, by option continuations, and by IPv6 first windows
whose walk is open.

RA options and holds
~~~~~~~~~~~~~~~~~~~~

Options start 16 bytes after the ICMPv6 header. ``OPTION_SLOTS`` (*N*, 8 in
this design, reported in the ID register) options are checked in one window.
The option walk goes from the first option; for each slot, in order:

1. If the option starts at or beyond *E*, every option has been checked.
2. If it starts at or beyond *B* + 128, the window has run out (overrun).
3. If its length byte (byte 1) is 0, it ends beyond *E*, or it is a
   prefix-information option (type 3) whose length is not 4, the RA is
   MALFORMED.
4. If it is a prefix-information option that ends beyond *B* + 128, the window
   has run out (overrun).
5. Otherwise the slot checks it and the walk moves to the next option.

A slot reads the body of a prefix-information option only, so any other
option that ends beyond *B* + 128 takes its slot unread, and the walk moves on
to its end.

After *N* slots, an option still starting before *E* is an overrun too. An RA
with an overrun that has failed no check gets a hold verdict with reason
HOLD_OPTIONS and ``vd_resume`` at the L3 offset of the first unchecked option.
Its continuation checks BUSY, DISABLED and then only its own window's
options, by the same walk, starting at window byte 0; it may be held again.
Its first option is either checked or ends the RA, so an RA is held at most
once for each of its options.

A continuation is checked and counted with its own ``hdr_port`` and
``hdr_profile``, apart from the source table result, which a chain
continuation takes from its first window's lookup.

A packet with an open walk that has failed no check gets a hold with reason
HOLD_CHAIN and ``vd_resume`` at the L3 offset of the header that was not
reached. Its continuation goes on walking from window byte 0 with the stored
next header and header count. A chain continuation whose walk is still open
is dropped (CHAIN). A chain continuation that reaches an RA whose options
overrun gets an option hold with a new tag.

A hold whose resume offset is above 2,047, or that finds no free tag or a
full write queue, is a drop with reason PENDING.

A continuation whose tag index is free, or whose generation differs from the
entry's, is dropped with reason TAG. Its window is not examined.

Fragments
~~~~~~~~~

A first fragment records its final verdict (pass or drop, never hold) under
its fragment key. A first fragment that is held records nothing until its
chain continuation decides. A non-first fragment takes the verdict and reason
of the most recent record with its key, and passes with reason OK when there
is none. A non-first fragment presented in the cycle right after its first
fragment sees that record.

The key is a 32-bit hash *H* of 32-bit words *W*\ :sub:`i` (most significant
word first):

* IPv6: source address (4 words), destination address (4 words), the Fragment
  header's identification. *H* is the exclusive OR of *W*\ :sub:`i` rotated left
  by *i* bits, *i* = 0 to 8.
* IPv4: source, destination, ``{identification, protocol, 8'h04}``. *H* is
  *W*\ :sub:`0` XOR (*W*\ :sub:`1` rotated left by 1) XOR (*W*\ :sub:`2` rotated left by 2).

A chain hold keeps the address part of the key (the words without the
identification) when the packet is not yet a first fragment, so that a
Fragment header met in its continuation completes the same key as the
datagram's other fragments compute. Such a continuation is then a first or a
non-first fragment by the same rules as a first window.

``H[7:0]`` selects one of 256 sets of two ways and ``H[31:8]`` is the stored
tag. A record goes to the way that the set's round-robin bit names, and the
bit then turns over. A lookup takes the matching way written last. Records
are lost only by replacement or a core reset. Two keys with equal *H* are
the same key.

Reason codes
~~~~~~~~~~~~

==== ============= ======= =======================================================
Code Name          Verdict Meaning
==== ============= ======= =======================================================
0    OK            pass    passed every check, or not guarded
1    HOLD_CHAIN    hold    extension chain runs past the window
2    HOLD_OPTIONS  hold    RA options outrun the slots or the window
3    DISABLED      drop    guarded packet while CTRL.enable is 0
4    ROLE          drop    port lacks the router or server role
5    HOPLIMIT      drop    RA hop limit is not 255
6    SOURCE        drop    source not link-local (RA) or not authorized
7    MALFORMED     drop    RA code, length or option error
8    PREFIX        drop    advertised prefix outside the profile's allowed prefixes
9    FRAGMENT      drop    RA in a first fragment
10   CHAIN         drop    chain error, or chain still open after its continuation
11   TAG           drop    continuation tag free, aged out or of another generation
12   PENDING       drop    hold not possible (no tag, queue full, resume above 2,047)
13   BUSY          drop    lookup displaced by a table access
14   RAFLAGS       drop    release 1.1: RA flags or router preference against the profile's policy
==== ============= ======= =======================================================

A non-first fragment that takes a recorded drop carries the recorded reason.

Monitor mode
~~~~~~~~~~~~

Release 2.1 adds CTRL bit 1, ``monitor``, for a log-only trial of a policy.
While it is 1, a verdict that would leave as drop leaves as pass
(``vd_verdict`` = 0) with the drop's reason code in ``vd_reason``. Hold
verdicts, their tags and resume offsets, ``vd_valid``, ``vd_handle`` and
every other output are unchanged. Only the verdict port is affected: the drop
counters count, and fragment records, pending entries and lookups behave,
exactly as with ``monitor`` at 0. Turning ``monitor`` off therefore enforces
at once, and the counters of a monitored period show what enforcement would
have dropped.

Each verdict takes the value of ``monitor`` in the cycle in which it is
loaded into the output register, that is, at the edge at which it appears on
``vd_*``. A non-first fragment whose first fragment was recorded as a drop
while ``monitor`` was 1 is dropped once ``monitor`` is 0.

RA flag policy
~~~~~~~~~~~~~~

Release 1.1 adds the check RAFLAGS to the RA's checks, after MALFORMED and
before PREFIX. It compares the RA header's flags with the policy in entry 0 of
the profile's prefix row (see `Tables`_). The RA header is the ICMPv6 header
at the end of the walk:

========= ============ =====================================================
Byte      Bits         Field
========= ============ =====================================================
5         7            M, managed address configuration
5         6            O, other configuration
5         4:3          Prf, default router preference
6 and 7   15:0         Router Lifetime in seconds, byte 6 the high byte
========= ============ =====================================================

Prf ranks as follows, and the policy's maximum uses the same ranks:

====== ========= ====
Prf    Meaning   Rank
====== ========= ====
11     low       1
00     medium    2
10     reserved  2, read as medium
01     high      3
====== ========= ====

An RA fails RAFLAGS when any of these holds:

* its M flag is 1 and policy bit 77 is 1,
* its O flag is 1 and policy bit 78 is 1,
* its Router Lifetime is not 0, the policy's maximum is not 0 and the rank
  of Prf is above it.

An RA with a Router Lifetime of 0 withdraws its sender as a default router.
Its Prf must be 00 and receivers ignore it, so it is never dropped for its
preference, whatever Prf it carries. It is still dropped for a forbidden
flag.

RAFLAGS is judged in every window that holds the RA header: a first window
and a chain continuation that reaches the RA. The header always lies inside
such a window, since an RA whose packet end *E* is less than the ICMPv6
offset plus 16 is MALFORMED first. A chain continuation uses the policy of
the profile that it is presented with (``hdr_profile``), read by its own
lookup. An option continuation does not hold the header and is not judged
again: its first window passed RAFLAGS before it could be held.

These cases follow from the order of the checks and from the rules above:

* An RA that fails RAFLAGS and whose options outrun the slots or the window
  is dropped with RAFLAGS, not held, and takes no pending entry.
* An RA that fails RAFLAGS and has a prefix outside the profile's allowed
  prefixes is dropped with RAFLAGS. One that is also MALFORMED (its code, its
  length or an option checked in its window) is dropped with MALFORMED.
* An RA in a first fragment is dropped with FRAGMENT before RAFLAGS is
  judged, so a fragment record never carries RAFLAGS.
* A lookup displaced by a table access drops the RA with BUSY, and a
  disabled block drops it with DISABLED, before RAFLAGS.
* A write of entry 0's word and a lookup of the same row: the lookup made
  before the write uses the old policy, the one after it the new policy (see
  `Table access`_). The policy lives in the prefix table, so a core reset
  keeps it, and a table clear sets it to 0.
* RAFLAGS drops are counted in class 0 of the RA's port.

Pending buffer
--------------

Each hold takes the lowest free of 64 entries. The tag is the entry index and
a 4-bit generation that counts up by one (modulo 16) at each allocation of
that entry; after a core reset every generation is 0, so the first tag of an
entry has generation 1. A continuation frees its entry when its window
enters (edge 1), so a tag is good for one continuation. Ageing frees an
entry that waits too long: a tick occurs every AGE cycles, and an entry is
freed at the third tick after its allocation, so it lives between 2 x AGE and
3 x AGE cycles. AGE = 0 stops ageing. A new AGE applies from the next cycle:
the next tick comes AGE cycles after the last one, or in the next cycle if
that time has already passed. Holds write their entries through a
two-entry queue that drains in cycles with no continuation. A continuation
whose entry is still queued reads it from the queue, including one that
arrives in the first cycle after its hold verdict.

Registers
---------

Every register is 32 bits and lives in the ``clk`` domain. Reserved bits read
as 0.

======== ========= ====== ====== =================================================================
Address  Name      Access Reset  Fields
======== ========= ====== ====== =================================================================
0x0000   ID        RO     —      ``0x5241_4700 + 16 x revision + OPTION_SLOTS``; revision
                                 (bits 7:4) is 0 in release 1.0, 1 in releases 1.1 and
                                 2.0, and 2 in release 2.1
0x0004   CTRL      RW     0      [0] enable, [1] monitor (release 2.1)
0x0008   CMD       WO     —      [0] clear tables, [1] clear counters; reads 0
0x000C   STATUS    RO     0      [0] table clear running, [14:8] pending entries in use
0x0010   AGE       RW     4096   [15:0] ageing tick period in ``clk`` cycles
0x0020   ROLE0     RW     0      ports 0 to 15: bit 2j router role, bit 2j+1 server role of port j
0x0024   ROLE1     RW     0      ports 16 to 31, likewise
0x0028   ROLE2     RW     0      ports 32 to 47
0x002C   ROLE3     RW     0      ports 48 to 63
0x1000   COUNTER   RO     0      256 words: counter *c* at 0x1000 + 4 x *c*
0x4000   SOURCE    RW     kept   4 ways x 256 rows x 2 halves: 0x4000 + 0x800 x way + 8 x row + 4 x half
0x8000   PREFIX    RW     kept   5 banks x 256 rows x 2 halves: 0x8000 + 0x800 x bank + 8 x row + 4 x half
======== ========= ====== ====== =================================================================

Changing CTRL
~~~~~~~~~~~~~

The two CTRL bits are read at different stages: ``enable`` where the policy
decides (stage S7, 9 cycles before the verdict leaves) and ``monitor`` where
the verdict leaves (stage S16). A CTRL write reaches the register at one
``clk`` edge, and its acknowledge crosses back to ``pclk`` through two
stages, so the edge cannot be seen at the ports. Let *A* be the ``pclk``
edge that drives ``apb_ready`` high for the write, one ``pclk`` period
before the edge that completes it. The register takes the new value at a
``clk`` edge between 45.71 ns and 65.71 ns (8.0 to 11.5 ``clk`` periods)
before *A*, by the phase of the clocks. For each bit, verdicts leaving in the
range below may show the old or the new setting, and the order within the
range is free. Outside it the setting is fixed:

======== ============================================== ===============================================
Bit      Old setting                                    New setting
======== ============================================== ===============================================
monitor  verdicts leaving more than 12 ``clk`` periods  verdicts leaving from 7 ``clk`` periods before
         before *A*                                     *A* on
enable   verdicts leaving more than 3 ``clk`` periods   verdicts leaving from 2 ``clk`` periods after
         before *A*                                     *A* on
======== ============================================== ===============================================

Software changes one bit per write. From reset a trial sets ``monitor``,
then ``enable``, and enforcement starts by clearing ``monitor``. A write that
changes both bits gives the windows between S7 and S16 a verdict of neither
setting: from ``monitor`` alone to ``enable`` alone, the nine windows past S7
but not yet at S16 leave as DISABLED drops.

Half 0 holds bits 31:0 of a 64-bit word and half 1 bits 63:32. Any other
address, and a write to ID, STATUS or COUNTER, completes with ``apb_slverr``
and has no effect; its read data is 0.

Tables
~~~~~~

Row *r* of the tables serves VLAN profile *r*. The prefix row is 320 bits, of
which bank *b* holds bits 64\ *b* + 63 to 64\ *b*. Entry *e* (0 to 3) of the row
is bits 80\ *e* + 79 to 80\ *e*:

======= ===========================================================
Bits    Field
======= ===========================================================
63:0    allowed prefix, bit 63 the first bit of the address
70:64   prefix length, 0 to 64 (a larger value never matches)
71      prefix valid
72      source way *e* valid
74:73   source way *e* kind: 0 router, 1 DHCPv6 server, 2 DHCPv4 server, 3 none
76:75   entry 0, release 1.1: maximum router preference, 0 any, 1 low, 2 medium, 3 high
77      entry 0, release 1.1: M flag forbidden
78      entry 0, release 1.1: O flag forbidden
79      entry 0: reserved, write 0
79:75   entries 1 to 3: reserved, write 0
======= ===========================================================

In release 1.0 bits 79:75 of every entry are reserved and must be written as
0; a release 1.0 block stores them and reads them back, but they have no
effect. Bits 78:75 of entry 0 are the profile's RA flag policy in release
1.1, and a policy of 0 gives the behaviour of release 1.0.

Source way *e* of row *r* holds the 64-bit key of one authorized source: the
interface identifier (the low 64 bits of the source address) for a router or
DHCPv6 server, or ``{32'h0, address}`` for a DHCPv4 server. A source matches
when the way is valid, its kind is the class's, and all 64 bits are equal.

The source and prefix tables are not reset and hold random data after power-up.
Software clears them (CMD bit 0, 256 cycles) or writes every row it uses
before it sets CTRL.enable. An entry's fields span several words, so software
writes the word holding its valid bit last, and clears that bit before it
rewrites the entry.

Entry 0's valid, kind and length fields and, in release 1.1, the RA flag
policy share one 32-bit word: half 0 of bank 1, which holds row bits 95:64.
APB has no byte strobes, so every write of that word also writes the
policy. Software changes any field of it by reading the word, changing the
field and writing the word back; the rule that an entry's valid bit is
cleared before the entry is rewritten applies to that write as well.

Counters
~~~~~~~~

Counter *c* = ``{class[1:0], port[5:0]}`` counts drops, saturating at
0xFFFF_FFFF. Holds and passes are not counted.

===== ===============================================================================
Class Drops counted
===== ===============================================================================
0     RA with ROLE, HOPLIMIT, SOURCE, FRAGMENT, MALFORMED, RAFLAGS (release 1.1) or PREFIX
1     DHCPv6 or DHCPv4 server message with ROLE or SOURCE
2     CHAIN, TAG, PENDING, and non-first fragments that take a recorded drop
3     DISABLED and BUSY
===== ===============================================================================

A core reset and CMD bit 1 set every counter to 0 at once.

Table access
------------

The nine table memories are single-port, and a lookup reads all nine at the
profile's row. An APB table read or write takes the first cycle in which no
lookup is made. After 32 cycles of waiting it takes the next cycle, and the
packet whose lookup it displaces is dropped with reason BUSY and counted. A
table clear writes zeros to one row of every table memory in each of 256
consecutive cycles, displacing lookups in the same way; table accesses wait
for it to finish. A write and a lookup of the same row never meet: the
lookup made before the write reads the old row, the one after it the new row.

Counter reads go through the counter update pipeline. A read returns a
count that includes every drop whose verdict left the block before the
read's setup phase, and no drop whose window entered after the read
completed. A read takes a cycle in which no drop enters the counter
pipeline. After 32 cycles of waiting it takes the next one, and that drop is
counted in the next cycle without a drop. While such a drop waits, a further
counter read waits for it, without a bound, so that it cannot miss it.

Where requests meet
-------------------

==================================================== ===================================================
Requests                                             Outcome
==================================================== ===================================================
APB table access and a lookup in one cycle           lookup goes first; after 32 waits the access, and
                                                     the packet is dropped BUSY
two ports of a two-port SRAM on one address          never issued: fragment records and lookups share
                                                     one stage, counters write on port B only and read
                                                     on port A only, and every read forwards the four
                                                     updates ahead of it
back-to-back drops to one counter                    each counted once; updates at distances 1 to 4
                                                     are forwarded, never read from the memory
APB counter read during drops to that counter        returns a count that includes every drop whose
                                                     update entered the pipeline before the read
continuation against a queued pending write          the continuation reads the queued entry
continuation of a tag that ageing frees in the same  the continuation wins: ageing skips an entry
cycle                                                claimed at that edge
non-first fragment the cycle after its first         sees the first fragment's record (write-through)
fragment
hold allocation and continuation claim in one cycle  independent; an entry freed by a claim is
                                                     allocatable from the next cycle
table clear and APB table access                     the access waits for the end of the clear
==================================================== ===================================================

Resets
------

``rst_n`` resets the ``clk`` domain: pipeline, pending-buffer entries and
queue, fragment records, counters, port roles, CTRL and AGE. Both its
assertion and its release are synchronized to ``clk`` (two stages), so the
core logic enters and leaves reset on a clock edge and a table write under
way is completed, never cut short. ``clk`` must run while ``rst_n`` is low.
Windows sampled before the third rising edge of ``clk`` after ``rst_n``
rises are ignored; the window at that edge is taken. Windows in the pipeline
when reset takes effect get no verdict. The source and prefix tables keep
their contents. A core reset stops a table clear under way. Every row is left
whole, the rows already cleared stay cleared, the others keep their contents,
and STATUS[0] reads 0.

An APB transfer whose access phase begins while the core is in reset, as seen
through a two-stage synchronizer in ``pclk``, completes at once with
``apb_slverr`` and has no effect. A transfer that the core has taken but not
yet answered when the reset arrives completes with ``apb_slverr``, and whether
its write took effect is free. One that the core has answered completes with
that answer (its read data, or its write done, with ``apb_slverr`` low) when
the acknowledge reaches ``pclk`` before the reset does, and otherwise with
``apb_slverr`` (a write has then taken effect). The reset never changes an
answer already given, so a read returns its own data or an error.

``presetn`` resets the APB slave in ``pclk`` (asserted at once, released
through two ``pclk`` stages) and, synchronized into ``clk``, the core half of
the crossing. A table access that the core half has taken is completed; one
that it has not seen is abandoned. After ``presetn`` rises, ``apb_ready``
stays low until the core half is idle, so the first transfer after the reset
waits and then completes normally. ``presetn`` changes nothing else in the
core: registers, tables, counters and traffic are untouched.

In a monitored trial a core reset alone clears CTRL, ``monitor`` with
``enable``, so the guard returns to its reset state and fails closed: guarded
packets leave as DISABLED drops until software writes CTRL again. An APB
reset alone leaves CTRL as it was, and the trial goes on.

In ``test_mode`` the reset synchronizers are bypassed and every SRAM is
disabled.
