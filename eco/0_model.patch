--- a/model/hrw_model.py
+++ b/model/hrw_model.py
@@ -30,6 +30,7 @@
 
 REG_ID = 0x000
 REG_CONFIG = 0x004
+REG_CONTROL = 0x008
 REG_TABLE_INDEX = 0x010
 REG_TABLE_DATA_LO = 0x014
 REG_TABLE_DATA_HI = 0x018
@@ -189,15 +190,16 @@
     return (label & 0xFFFFF) << 12 | (tc & 7) << 9 | int(bottom) << 8 | (ttl & 0xFF)
 
 
-def rewrite(frame, tuser, tables, push_depth=PUSH_DEPTH):
+# keep_ip_header is bit 0 of CONTROL (release 2.4)
+def rewrite(frame, tuser, tables, push_depth=PUSH_DEPTH, keep_ip_header=False):
     frame = bytes(frame)
     try:
-        return _rewrite(frame, tuser, tables, push_depth)
+        return _rewrite(frame, tuser, tables, push_depth, keep_ip_header)
     except Drop as drop:
         return Result(drop=drop.cause, tags={drop.cause.lower()})
 
 
-def _rewrite(frame, tuser, tables, push_depth):
+def _rewrite(frame, tuser, tables, push_depth, keep_ip_header=False):
     length = len(frame)
     qos = tuser >> 18 & 0x3F
     tags = set()
@@ -346,7 +348,10 @@
     if payload is not None:
         uniform = not entries[-1].pipe
         tags.add(f"pop_last_v{version}_{'uniform' if uniform else 'pipe'}")
-        if uniform and version == 4:
+        # the bit gates the header write alone, every drop above is decided without it
+        if uniform and keep_ip_header:
+            tags.add("ip_header_kept")
+        elif uniform and version == 4:
             old_word = rest[8] << 8 | rest[9]
             checksum = rest[10] << 8 | rest[11]
             header_length = 4 * (rest[0] & 0xF)
@@ -801,6 +806,134 @@
     return failures
 
 
+def _self_test_keep(rng, count):
+    tables = Tables()
+    tables.write(TABLE_NH, 3, encode_next_hop(1500, 0x15))
+    tables.write(TABLE_TC, 5, encode_tc_map([7, 6, 5, 4, 3, 2, 1, 0]))
+    tables.write(TABLE_PIPE, 5, encode_pipe_map(64, 2))
+    tables.write(TABLE_L1, 1, encode_entry(op=OP_SWAP, label_a=0xABCDE))
+    tables.write(TABLE_L1, 2, encode_entry(pops=1))
+    tables.write(TABLE_L1, 3, encode_entry(pops=1, pipe=True))
+    tables.write(TABLE_L1, 4, encode_entry(pops=1, l2_valid=True, l2_pointer=7))
+    tables.write(TABLE_L2, 7, encode_entry(pops=1, pipe=True))
+    tables.write(TABLE_L1, 5, encode_entry(pops=1, pipe=True, l2_valid=True, l2_pointer=8))
+    tables.write(TABLE_L2, 8, encode_entry(pops=1))
+    tables.write(TABLE_L1, 6, encode_entry(op=OP_PUSH_ONE, label_a=0x44444))
+    addresses = bytes(range(1, 13))
+    tuser_base = 0xA5 << 24 | 5 << 18 | 3 << 9
+
+    ipv4 = bytearray(make_ipv4_header(rng, 64, 46))
+    ipv4[10:12] = ipv4_checksum(ipv4).to_bytes(2, "big")
+    ipv4 = bytes(ipv4) + bytes(26)
+    ipv6 = make_ipv6_header(rng, 64, 6) + bytes(6)
+    top = label_word(0x12345, 3, 0, 64).to_bytes(4, "big")
+    bottom = label_word(0x54321, 1, 1, 9).to_bytes(4, "big")
+    failures = 0
+
+    def check(name, index, frame, expected_keep, expected_rewrite):
+        nonlocal failures
+        kept = rewrite(frame, tuser_base | index, tables, keep_ip_header=True)
+        rewritten = rewrite(frame, tuser_base | index, tables)
+        for value, result, expected in ((1, kept, expected_keep), (0, rewritten, expected_rewrite)):
+            got = result.drop if isinstance(expected, str) else result.data
+            if got != expected:
+                print(f"keep case {name}, bit {value}: got {got if isinstance(got, str) or got is None else got.hex()}")
+                failures += 1
+        if kept.tuser != rewritten.tuser or kept.mtu_exceeded != rewritten.mtu_exceeded:
+            print(f"keep case {name}: output TUSER or MTU flag depends on the bit")
+            failures += 1
+
+    # last pop in uniform mode: the header is kept, or TTL and checksum (hop limit) rewritten
+    one_v4 = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + ipv4
+    one_v6 = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + ipv6
+    rewritten_v4 = bytearray(ipv4)
+    rewritten_v4[8] = 63
+    rewritten_v4[10:12] = ipv4_checksum(rewritten_v4[:20]).to_bytes(2, "big")
+    rewritten_v6 = bytearray(ipv6)
+    rewritten_v6[7] = 63
+    check("v4 uniform", 2, one_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + bytes(rewritten_v4))
+    check("v6 uniform", 2, one_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + bytes(rewritten_v6))
+
+    # pipe mode keeps the header with either value; the last entry applied decides the mode
+    check("v4 pipe", 3, one_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + ipv4)
+    check("v6 pipe", 3, one_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + ipv6)
+    two_v4 = addresses + b"\x88\x47" + top + bottom + ipv4
+    two_v6 = addresses + b"\x88\x47" + top + bottom + ipv6
+    check("level 2 pipe", 4, two_v4, addresses + b"\x08\x00" + ipv4, addresses + b"\x08\x00" + ipv4)
+    check("level 2 uniform", 5, two_v6, addresses + b"\x86\xdd" + ipv6, addresses + b"\x86\xdd" + bytes(rewritten_v6))
+
+    # labels written or exposed keep their TTL rule
+    swapped = addresses + b"\x88\x47" + bytes.fromhex("abcde83f") + bottom + ipv4
+    check("swap", 1, two_v4, swapped, swapped)
+    pushed = addresses + b"\x88\x47" + label_word(0x44444, 7 - (ipv4[1] >> 5), 1, 63).to_bytes(4, "big") + ipv4
+    check("push unlabelled", 6, addresses + b"\x08\x00" + ipv4, pushed, pushed)
+    exposed = addresses + b"\x88\x47" + bottom[:3] + b"\x3f" + ipv4
+    check("expose", 2, two_v4, exposed, exposed)
+
+    # drops are decided as with the bit at 0: a header cut short after the last pop, TTL, payload
+    check("v4 cut at 19 bytes", 2, one_v4[:37], "DROP_TRUNCATED", "DROP_TRUNCATED")
+    check("v6 cut at 19 bytes", 2, one_v6[:37], "DROP_TRUNCATED", "DROP_TRUNCATED")
+    check("v4 cut in pipe mode", 3, one_v4[:30], "DROP_TRUNCATED", "DROP_TRUNCATED")
+    check("v4 at 20 bytes", 2, one_v4[:38], one_v4[:12] + b"\x08\x00" + ipv4[:20],
+          one_v4[:12] + b"\x08\x00" + bytes(rewritten_v4[:20]))
+    check("v6 cut at 25 bytes", 2, one_v6[:43], one_v6[:12] + b"\x86\xdd" + ipv6[:25],
+          one_v6[:12] + b"\x86\xdd" + bytes(rewritten_v6[:25]))
+    low_ttl = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 1).to_bytes(4, "big") + ipv4
+    check("ttl", 2, low_ttl, "DROP_TTL", "DROP_TTL")
+    junk = addresses + b"\x88\x47" + label_word(0x12345, 3, 1, 64).to_bytes(4, "big") + b"\x50" + ipv4[1:]
+    check("payload", 2, junk, "DROP_PAYLOAD", "DROP_PAYLOAD")
+
+    # random frames: the bit changes no drop, length or TUSER, and only the header bytes of a
+    # uniform last pop, which it then leaves as they came in
+    for index in range(16):
+        tables.write(TABLE_L1, index, encode_entry(
+            valid=rng.random() > 0.1, l2_valid=rng.random() > 0.5, l2_pointer=rng.randrange(8),
+            pops=rng.randrange(4), op=rng.randrange(4), pipe=rng.random() > 0.5,
+            label_a=rng.randrange(1 << 20), label_b=rng.randrange(1 << 20), reserved=rng.randrange(256)))
+    for index in range(8):
+        tables.write(TABLE_L2, index, rng.getrandbits(64) | 1 << 63)
+        tables.write(TABLE_NH, index, rng.getrandbits(32))
+        tables.write(TABLE_TC, index, rng.getrandbits(28))
+        tables.write(TABLE_PIPE, index, rng.getrandbits(28))
+    for index in range(16, 22):
+        tables.write(TABLE_L1, index, encode_entry(pops=index % 3 + 1, pipe=index >= 19))
+    kept_count = {4: 0, 6: 0}
+    for _ in range(count):
+        depth = rng.randrange(1, 5)
+        stack = b"".join(label_word(rng.randrange(1 << 20), rng.randrange(8), i == depth - 1,
+                                    rng.randrange(256)).to_bytes(4, "big") for i in range(depth))
+        version = rng.choice((4, 6))
+        ip = make_ipv4_header(rng, rng.randrange(256), options=rng.choice((0, 1))) if version == 4 \
+            else make_ipv6_header(rng, rng.randrange(256))
+        frame = bytes(12) + b"\x88\x47" + stack + ip + bytes(rng.randrange(64))
+        frame = frame[:rng.randrange(14, len(frame) + 1)]
+        tuser = rng.randrange(22) | rng.randrange(8) << 9 | rng.randrange(8) << 18
+        kept = rewrite(frame, tuser, tables, keep_ip_header=True)
+        rewritten = rewrite(frame, tuser, tables)
+        if (kept.drop, kept.tuser, kept.mtu_exceeded) != (rewritten.drop, rewritten.tuser, rewritten.mtu_exceeded):
+            print(f"keep random: drop or TUSER differs for {frame.hex()}")
+            failures += 1
+            continue
+        if not kept.sent:
+            continue
+        header = 14 + len(frame) - len(kept.data)
+        changed = {8, 10, 11} if version == 4 else {7}
+        if "ip_header_kept" in kept.tags:
+            kept_count[version] += 1
+            same = kept.data[14:] == frame[header:]
+            others = all(kept.data[i] == rewritten.data[i] for i in range(len(kept.data)) if i - 14 not in changed)
+        else:
+            same = True
+            others = kept.data == rewritten.data
+        if len(kept.data) != len(rewritten.data) or not same or not others:
+            print(f"keep random: output differs beyond the header for {frame.hex()}")
+            failures += 1
+    if min(kept_count.values()) < count // 200:
+        print(f"keep random: only {kept_count} headers kept over IPv4 and IPv6")
+        failures += 1
+    return failures
+
+
 def _self_test_random(rng, count):
     tables = Tables()
     for index in range(16):
@@ -952,6 +1085,7 @@
     failures = _self_test_checksum(rng, 20000)
     failures += _self_test_known(rng)
     failures += _self_test_random(rng, 5000)
+    failures += _self_test_keep(rng, 5000)
     failures += _self_test_rate(rng, 200)
     print(f"self-test: {failures} failures")
     return failures == 0
