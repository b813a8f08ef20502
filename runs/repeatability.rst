Repeatability
=============

Two builds of one commit at the same thread counts should give the same
databases stage by stage. We compare them by the SHA-1 of every stage
database, netlist, DEF, GDS, Liberty view, LEF, SPEF (without its date line)
and latency file, which ``make stage-hashes`` lists for a build folder
(scripts/stage_hashes.sh). Layout stages run at eight threads, the bank views
at four, and ``runtime.txt`` names the thread count of each stage.

Trials of the mirroring change
------------------------------

With ``optimize_mirroring`` in a session of its own (Design review F33),
each stage was run twice from the same database, side by side in two scratch
build folders, from the working tree of commit bff74a4. The bank's
placement and clock tree stages started from bank route run 12's global
placement database, and the top's stages from floorplan to final from top
run 14's netlist and bank views. Every database was equal to its twin:

.. code-block:: text

   dict_bank/place.odb    95eabf8b9c647add3f3a2186c118530e2cd4ad8e  (5,031 cells mirrored)
   dict_bank/cts.odb      9eb8a727872306fbd68335369db8b50140f6b820  (5,543 cells mirrored)
   id_dict/place.odb      8f5724e28c45d0462b8df78e98229521114baf43  (12,370 cells mirrored)
   id_dict/cts.odb        7d1bad38decbb688cf8ec26e37d76c84f4ee3710  (13,107 cells mirrored)
   id_dict/grt.odb        1ea1fd677fbb768f18f9c4a6fdbcbd92847bee73
   id_dict/route.odb      7a01cca497f2d1e3c14019db05a78941895b084b
   id_dict/eco.odb        3a789338cc56398660c3a43fb71f8bb8bec5d584
   id_dict/final.odb      c7fb7156c748c9ba3be87d69ef4c93898d567a40

The top's placement database was also the one that top run 14 had saved
with the mirroring inside the stage, so the two clean builds of commit
fbbd97b, whose tops differed, parted at the clock tree stage or later. Two
streams of bank route run 12's final DEF by flow/common/stream.py, with
KLayout's time stamps off (F34), gave one GDS
(4371a9b29a2437b5a56e3f5f02ee8e95a8ddb6ef).

The release build and its second build
--------------------------------------

Build A is the release build of commit 086e37d (bank route run 13, top run
15): ``make -j3 signoff SIGNOFF_FLAGS="--record -j 12" RELEASE=1.1``
with the run names on the command line. Build B is ``make -j3 handoff
RELEASE=1.1`` of the same commit with the run names "bank route run 13
(second build)" and "top run 15 (second build)". Each ran in a fresh clone
with an empty build folder, and the two ran side by side from 17:40 UTC; B
ended at 19:11. The SHA-1 of build A, and of build B where it differs:

.. code-block:: text

   dict_bank/synth.v              d5ac61e1c965f210d69a61ccdd7aa702ce50369f  same
   dict_bank/floorplan.odb        90dc8b89e01fb58e5a071dc0364d74f56347313e  same
   dict_bank/grid.odb             1a6860b4a8b12a5f4380ec0bbd0597316f6203ad  same
   dict_bank/gplace.odb           0cf550054e4db7224dc972b2a418a332f781350f  same
   dict_bank/place_unmirrored.odb 68657f938ef044ed9952b30d5a233a34138a2bef  same
   dict_bank/place.odb            95eabf8b9c647add3f3a2186c118530e2cd4ad8e  same
   dict_bank/cts_unmirrored.odb   ebb5c4ddb22fc1571a846620475d48fcb8958fe7  same
   dict_bank/cts.odb              4920e74073992d38481c5fd7999cca85d655441c  same
   dict_bank/grt.odb              c6dcd1237c5f8c6f5d39d99971538ecd198ec364  same
   dict_bank/route.odb            220255485c859fb19e25e43d2fbfbb25385de9f3  same
   dict_bank/eco.odb              9a8dd736bfb501185d38bb64bcefa252fede1cab  same
   dict_bank/close.odb            139a57a8efa5ac098b2c4b927741ae42b3c2e674  same
   dict_bank/final.odb            139a57a8efa5ac098b2c4b927741ae42b3c2e674  same
   dict_bank/final.gds            ce635003b124b569ff5391db97672b788bc9a377  same
   dict_bank/final/dict_bank.lef  8a87d90b5310e53070828ffeac9f346c2ceeda3b  same
   dict_bank/final/dict_bank_SS.lib 29f837df96933ef365f7a002eb73246d2c7ac87c  same
   dict_bank/final/dict_bank_TT.lib 58c01f0720eddcc093c9bbbe365624fc0994666c  same
   dict_bank/final/dict_bank_FF.lib feabbf8f19408ff35a3dab2803ff839738f7ac6b  same
   id_dict/synth.v                e89dd4a974338c9651dab27d859de5877b1398e8  same
   id_dict/floorplan.odb          c4806ad1cc9977ea10f3d5be33db3622c1065f2c  same
   id_dict/grid.odb               a3040848cb52acf519290b9c18a0e1ffb4f173f3  same
   id_dict/gplace.odb             877ec46048a8c98649eaccbbf3c7c06234d39ac3  same
   id_dict/place_unmirrored.odb   d4b0b3d74cf276f143bfde97a967d131e330faa7  same
   id_dict/place.odb              ad5a3e49a75c42d03e8aa54ae60cc15d74d0990e  same
   id_dict/cts_unmirrored.odb     11e5c92f334a18af8855a29e6acccad9155dfe80  b150bb6ee8f6088e78aefe517c9345cbc3f345b3
   id_dict/cts.odb                62a48a751ac16120f67465b9ae2c41605a56c0c7  9f7f20e902aedd9095ac0bb46299616683117ee5
   id_dict/grt.odb                3c719b990add057e1d5ab134b012cca9b3120b29  535fc13a0f21633371014f50746630eb8bcd3883
   id_dict/route.odb              9128a215ace7fe26129eddbbc27c8bd64fac9048  6265c7f7d07bb4fee3e794ce26379ea3adb39a1c
   id_dict/eco.odb                72416a400106d1f40646dba9f7cc4deaf96d16a4  06adfb153e43c95aa1c745609b8e7418ff618a07
   id_dict/close.odb              74b16966e4152d397f01f0530077ae2cc071ac5f  8bc5e1f428462d276df98d16fe51b934ac014731
   id_dict/final.odb              74b16966e4152d397f01f0530077ae2cc071ac5f  8bc5e1f428462d276df98d16fe51b934ac014731
   id_dict/final.gds              464394bb55de0eda94bf2cc51c50fea8b32a42f2  71bb9b29dfbd42f1454bb30776a2ca8d3f4ef36c

Every bank file is equal, and so is every top stage up to placement. The
top's clock tree stage parted before its mirroring session. Its two
unmirrored databases hold the same instances with the same masters,
locations and orientations and the same nets with the same pins (a sorted
listing of both is equal), but a few buffers that ``repair_timing`` created
(for example ``rebuffer11141`` and ``hold11150``) sit in other records of
the instance table. The two logs are equal line for line. The mirrored
databases again hold equal contents in a different order, and from global
route on the contents differ too, so the later stages depend on that order. Build B's top ended with setup +7.5 ps and hold +4.2 ps at FF
in its closing ECO's reading (A: +5.8 and +4.1 ps) and kept the same router
marker as A.

The top's clock tree stage was then run again from build A's placement
database in scratch folders, eight threads each:

=============================================  ===================================
Environment of the stage                       Unmirrored database
=============================================  ===================================
as A's shell, twice, and twice with ASLR off    f4c447026b72... (all four)
one more variable of 40 characters, twice      7ba0ba057a82... (both)
one more variable of 80 characters             d9a72227ac7f...
=============================================  ===================================

The result follows the size of the process environment. That points to
containers ordered by address inside the tools: the heap's layout shifts
with the environment that the process starts with, while a shift of the
whole address space (ASLR) keeps the order of addresses and changed nothing. Builds A and B had different make variables on
their command lines, and make passes those to every recipe. The trials of
commit bff74a4 repeated because both copies ran from one script with
environments of equal size. The fix, committed after the release build and
not yet in a full build, runs every stage session in a fixed environment
(``STAGE_ENV`` in flow/common/rules.mk, Design review F36).

The release build of commit 4161f76 and its second build
--------------------------------------------------------

Build C is the release build of commit 4161f76 (bank route run 14, top run
17): ``make -j3 signoff SIGNOFF_FLAGS="--record -j 12" RELEASE=1.1`` with
the run names on the command line. Build D is ``make -j3 handoff
RELEASE=1.1`` of the same commit with the run names "bank route run 14
(second build)" and "top run 17 (second build)", so that make's command
lines differ in size as those of builds A and B did. Each ran in a fresh
clone with an empty build folder, at clone paths of equal length, side by
side from 23:04 UTC; D ended at 00:56. With every stage session in the fixed
environment (Design review F36), ``make stage-hashes`` of the two folders
gave one listing, all 51 files equal:

.. code-block:: text

   dict_bank/close.odb                  139a57a8efa5ac098b2c4b927741ae42b3c2e674
   dict_bank/close.spef                 d8de94b1749196766d5160fae99e6a01e9a2edc3
   dict_bank/cts.odb                    4920e74073992d38481c5fd7999cca85d655441c
   dict_bank/cts_unmirrored.odb         ebb5c4ddb22fc1571a846620475d48fcb8958fe7
   dict_bank/eco.odb                    9a8dd736bfb501185d38bb64bcefa252fede1cab
   dict_bank/eco.spef                   e47c51090dd0fa0dc9d9ba90b53ea49f20d39b41
   dict_bank/final.def                  1c8100dcdfd8576eaf038aeefbb6c2b3e379b0aa
   dict_bank/final.gds                  ce635003b124b569ff5391db97672b788bc9a377
   dict_bank/final.odb                  139a57a8efa5ac098b2c4b927741ae42b3c2e674
   dict_bank/final.spef                 d8de94b1749196766d5160fae99e6a01e9a2edc3
   dict_bank/final.v                    9c851bf4d777a99f003f4a463b4527bbdbaefbf2
   dict_bank/final/dict_bank.lef        8a87d90b5310e53070828ffeac9f346c2ceeda3b
   dict_bank/final/dict_bank.v          9c851bf4d777a99f003f4a463b4527bbdbaefbf2
   dict_bank/final/dict_bank_FF.latency fa7c66b7b0114e528a8bd0b271468fb41e333ff5
   dict_bank/final/dict_bank_FF.lib     feabbf8f19408ff35a3dab2803ff839738f7ac6b
   dict_bank/final/dict_bank_FF.spef    d8de94b1749196766d5160fae99e6a01e9a2edc3
   dict_bank/final/dict_bank_SS.latency abb94d711c1bf9480ae44a3cfc968072ee3904c5
   dict_bank/final/dict_bank_SS.lib     29f837df96933ef365f7a002eb73246d2c7ac87c
   dict_bank/final/dict_bank_SS.spef    d8de94b1749196766d5160fae99e6a01e9a2edc3
   dict_bank/final/dict_bank_TT.latency 6877aed3493acfe6723551c9f0fffb702b340a9d
   dict_bank/final/dict_bank_TT.lib     58c01f0720eddcc093c9bbbe365624fc0994666c
   dict_bank/final/dict_bank_TT.spef    d8de94b1749196766d5160fae99e6a01e9a2edc3
   dict_bank/floorplan.odb              90dc8b89e01fb58e5a071dc0364d74f56347313e
   dict_bank/gplace.odb                 0cf550054e4db7224dc972b2a418a332f781350f
   dict_bank/grid.odb                   1a6860b4a8b12a5f4380ec0bbd0597316f6203ad
   dict_bank/grt.odb                    c6dcd1237c5f8c6f5d39d99971538ecd198ec364
   dict_bank/place.odb                  95eabf8b9c647add3f3a2186c118530e2cd4ad8e
   dict_bank/place_unmirrored.odb       68657f938ef044ed9952b30d5a233a34138a2bef
   dict_bank/route.odb                  220255485c859fb19e25e43d2fbfbb25385de9f3
   dict_bank/route.spef                 1c4b6b6a459da804da3e55c08903332acf759ab2
   dict_bank/synth.v                    d5ac61e1c965f210d69a61ccdd7aa702ce50369f
   id_dict/close.odb                    ea8946ed4fbed162a21a07a25df8b3c7e5cf5e77
   id_dict/close.spef                   3441da463bc72f5d7029d05ab2c78271a30b3f62
   id_dict/cts.odb                      69769ec5076150df0a1537e57ccff0ee0814bdcf
   id_dict/cts_unmirrored.odb           708ecc0ea4e3b451247da4842b3b6aa41bd652e7
   id_dict/eco.odb                      c3711c748a951ff35e7168256c0afe62bc08015c
   id_dict/eco.spef                     4fc86ca4a06009c77a585e4da1f09513a3d709b6
   id_dict/final.def                    1bef7a0adbb287a6e1c310ae64515266f95cf4d0
   id_dict/final.gds                    b824a139f517278b3dd8cfc9cb9dce80159a8f37
   id_dict/final.odb                    ea8946ed4fbed162a21a07a25df8b3c7e5cf5e77
   id_dict/final.spef                   3441da463bc72f5d7029d05ab2c78271a30b3f62
   id_dict/final.v                      2ad5c052d3ce2518a02ab0848a35458efc58848b
   id_dict/floorplan.odb                c4806ad1cc9977ea10f3d5be33db3622c1065f2c
   id_dict/gplace.odb                   877ec46048a8c98649eaccbbf3c7c06234d39ac3
   id_dict/grid.odb                     a3040848cb52acf519290b9c18a0e1ffb4f173f3
   id_dict/grt.odb                      7d8d654c0681707aec1cce852705d803802ff44b
   id_dict/place.odb                    ad5a3e49a75c42d03e8aa54ae60cc15d74d0990e
   id_dict/place_unmirrored.odb         d4b0b3d74cf276f143bfde97a967d131e330faa7
   id_dict/route.odb                    1f3998f848e07822c35781a9f2bb9f500b7b5f43
   id_dict/route.spef                   59830973b79cee8d2d3eed0695e6017d44fe7e65
   id_dict/synth.v                      e89dd4a974338c9651dab27d859de5877b1398e8

Every bank file is also build A's (commit 086e37d), as no input of the
bank's flow changed, and the top's files are build A's up to placement.
From the clock tree stage on, the top differs from A by design: the balance
aim (F38) and the bank views' early derate (F39) are new inputs there. The
fixed environment thus held for a whole build of both levels.

A third build, E, was ``make -j3 handoff RELEASE=1.1`` of the same commit in
a fresh clone at a path 17 characters longer
(``/var/cache/oxted-dict/rel11e_at_a_longer_path`` against
``/var/cache/oxted-dict/rel11c``), with an empty build folder and the run
names "bank route run 14 (third build)" and "top run 17 (third build)", from
02:24 to 04:15 UTC beside CI. Its ``make stage-hashes`` listing equals build
C's in all 51 files.

Bank route run 15 on a new machine
----------------------------------

The bank of release 1.2 was built on a new machine with an empty build
folder (``make -j3 bank-views`` at 6742d1f). ``scripts/stage_hashes.sh``
on its folder gave all 31 bank files byte for byte as in builds C and D
above, from ``dict_bank/synth.v`` (d5ac61e1...) to ``dict_bank/final.odb``
(139a57a8...) and the three Liberty views. The top of release 1.2 (top run
19) was built once, so its repeatability was not checked again.

Builds F and G: the caller's PATH
---------------------------------

Build F is bank route run 16 and top run 20, ``make -j3 signoff
SIGNOFF_FLAGS="--record -j 8"`` of commit b7b5d62 in a fresh clone with an
empty build folder, whose stage and view sessions get the system's default
PATH (60 characters). Build G is the same command in a second fresh clone of
a variant of that commit whose stage sessions get the shell's own PATH
(174 characters), with the bank's views written outside the fixed
environment. Both started at 08:11 UTC side by side, and both were stopped
in the top's final stage at the end of a session; the same commands went on
from 14:38 UTC, and make redid only that stage (G went no further than the
final database). ``scripts/stage_hashes.sh`` on the two folders:

.. code-block:: text

   dict_bank, all 31 files       equal, and equal to builds C and D
   id_dict/floorplan.odb         32f3a9155f5e...  equal
   id_dict/grid.odb              7b10509723a3...  equal
   id_dict/gplace.odb            183f2e9d06d5...  equal
   id_dict/place_unmirrored.odb  17ad76216677...  equal
   id_dict/place.odb             61bc718faa4b...  equal
   id_dict/cts_unmirrored.odb    66ee6cf2aa89...  G cd9f01a2e83b...
   id_dict/cts.odb               97a5b0e68814...  G e1ef3f2a7616...
   id_dict/grt.odb               e3d238508258...  G 4efd2bad09c8...
   id_dict/close.odb             e0f59bbc6ab0...  G 260030e747d7...
   id_dict/final.odb             e58c85fbe1a8...  G b8dab2036b8d...

The top parted at its clock tree stage, as builds A and B did. Both clock
tree stages and global routes read the same slack (-12.4 ps, then -10.0 ps
at SS) and cell counts, so the two trees differ in the order of records,
and the routes that follow differ in earnest:

==================================  ==============  ==============
Top, SS setup / FF hold             Build F         Build G
==================================  ==============  ==============
detailed route                      -20.1 ps        -19.9 ps
ECO                                 -6.6 ps         -23.3 ps
closing ECO, setup / hold           +5.8 / +4.0 ps  +5.9 / +5.0 ps
markers after the closing ECO       13              33
final stage: nets routed again      18              37
markers left, fill cells placed     0, 82,489       0, 82,492
==================================  ==============  ==============

The caller's PATH is thus one more variable that moves the top's results,
and the stage sessions now take a fixed one (Design review F40). Neither
build gave the 38 nets of router markers that the final stage routed again
in clean-checkout builds of commit c4cbaef on two other machines, whose PATH
and environment are not known here.
