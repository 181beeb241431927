# ----------------------------------------------------------------------------
# def_for_stream.py : DEF copy without sub-half-width wire stubs, for the GDS
# ----------------------------------------------------------------------------

import re
import sys

# The router ends some M2 wires with a stub of 3 database units and no extension, inside the extension
# of the segment before it. KLayout's DEF reader then joins the path and loses the wire's end (9 wires
# of run 08 were missing from the GDS). Dropping a stub that ends or starts a longer path leaves the
# same metal.
HALF_WIDTH = 9

# A path may run over several lines, so the whole file is matched at once.
END_STUB   = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)\s+\( (-?\d+|\*) (-?\d+|\*) 0 \)")
START_STUB = re.compile(r"(ROUTED|NEW) (\S+) \( (-?\d+|\*) (-?\d+|\*) 0 \)\s+\( (-?\d+|\*) (-?\d+|\*) \)")


def stub_length(x1, y1, x2, y2):
    if x2 == "*" and "*" not in (y1, y2):
        return abs(int(y2) - int(y1))
    if y2 == "*" and "*" not in (x1, x2):
        return abs(int(x2) - int(x1))
    return None


# A stub that is a whole path of its own stays, since dropping its point would leave no metal.
PATH_START = re.compile(r"(ROUTED|NEW)\s+\S+\s+$")
PATH_END   = re.compile(r"\s*(;|NEW\b|\+)")


def drop_end(match):
    x1, y1, x2, y2 = match.groups()
    length = stub_length(x1, y1, x2, y2)
    alone  = PATH_START.search(match.string[max(0, match.start() - 40):match.start()])
    if length is not None and length < HALF_WIDTH and not alone:
        drop_end.count += 1
        return f"( {x1} {y1} )"
    return match.group(0)


def drop_start(match):
    keyword, layer, x1, y1, x2, y2 = match.groups()
    length = stub_length(x1, y1, x2, y2)
    alone  = PATH_END.match(match.string, match.end())
    if length is not None and length < HALF_WIDTH and "*" not in (x1, y1) and not alone:
        drop_start.count += 1
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        return f"{keyword} {layer} ( {x2} {y2} )"
    return match.group(0)


drop_end.count = 0
drop_start.count = 0
with open(sys.argv[1]) as source:
    text = source.read()
text = END_STUB.sub(drop_end, text)
text = START_STUB.sub(drop_start, text)
with open(sys.argv[2], "w") as target:
    target.write(text)
print(f"STUBS dropped {drop_end.count} end stubs and {drop_start.count} start stubs")
