import os
import re
import sys
import tempfile
from collections import Counter

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*(")?|#.*|\S+')
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
MARKS = frozenset(("+", "NEW", ";"))
DROPPED = ("patch",)
PLURAL = {"patch": "patches", "via": "vias", "wire": "wires"}


class Malformed(Exception):
    pass


def spans(line):
    found = []
    for match in TOKEN.finditer(line):
        text = match.group()
        if text[0] == "#":
            break
        if text[0] == '"' and match.group(1) is None:
            raise Malformed(f"unterminated string in {line.strip()}")
        found.append((match.start(), match.end(), text))
    return found


# words of a line as (line, place in line, text)
# Most lines hold neither strings nor comments, and split() reads them about
# ten times faster than the tokenizer.
def words(line, number):
    if '"' in line or "#" in line:
        texts = [text for _, _, text in spans(line)]
    else:
        texts = line.split()
    return [(number, place, text) for place, text in enumerate(texts)]


def kind(path):
    if "RECT" in path:
        return "patch"
    if path.count("(") == 1:
        return "via"
    return "wire"


# routing paths of each statement, as (group, first, content, end)
# first is the path's NEW (or its layer, after ROUTED), content its layer and
# end the word after its last. In SPECIALNETS a path can hold "+ SHAPE" and
# "+ STYLE".
def statements(texts):
    found = []
    group = None
    first = None
    content = None
    start = 0
    for position in [index for index, text in enumerate(texts) if text in MARKS]:
        text = texts[position]
        following = texts[position + 1] if position + 1 < len(texts) else None
        if text == "+" and first is not None and following in ("SHAPE", "STYLE"):
            continue

        if first is not None:
            if content >= position:
                raise Malformed(f"empty routing path in {texts[start + 1]}")
            found.append((group, first, content, position))
            first = None

        if text == ";":
            if texts[start] != "-":
                raise Malformed(f"statement begins with {texts[start]}, expected -")
            yield found
            found = []
            group = None
            start = position + 1
        elif text == "NEW":
            if group is None:
                raise Malformed(f"NEW outside the routing of {texts[start + 1]}")
            first = position
            content = position + 1
        elif following in WIRING:
            group = following
            content = position + 2
            if following == "SHIELD" and content < len(texts):
                group = f"SHIELD {texts[content]}"
                content += 1
            first = content
        else:
            group = None

    if start < len(texts):
        raise Malformed(f"statement {texts[start:start + 2]} has no ;")


# one run of statements, ending with a line whose last word is ;
def clean(lines, words, dropped, repeated):
    texts = [word[2] for word in words]
    cuts = {}
    count = 0
    nets = 0
    for found in statements(texts):
        count += 1
        seen = set()
        touched = False
        for group, first, content, end in found:
            path = tuple(texts[content:end])
            key = (group, path)
            if key not in seen:
                seen.add(key)
                continue
            # The path right after ROUTED is kept even when repeated, since the
            # NEW that follows it needs the ROUTED.
            shape = kind(path)
            if texts[first] != "NEW" or shape not in DROPPED:
                repeated[(shape, path[0])] += 1
                continue
            dropped[(shape, path[0])] += 1
            touched = True
            lines_of_path = {}
            for number, place, _ in words[first:end]:
                low, high = lines_of_path.get(number, (place, place))
                lines_of_path[number] = (min(low, place), max(high, place))
            for number, places in lines_of_path.items():
                cuts.setdefault(number, []).append(places)
        nets += touched

    # a line left with only its ; keeps it, any other emptied line goes
    output = []
    for number, line in enumerate(lines):
        if number in cuts:
            places = spans(line)
            for low, high in sorted(cuts[number], reverse=True):
                line = line[:places[low][0]] + line[places[high][1]:]
            if not line.strip():
                continue
        output.append(line)
    return output, count, nets


def amount(number, shape):
    return f"{number} repeated {shape if number == 1 else PLURAL[shape]}"


def natural(item):
    (shape, layer), _ = item
    return shape, [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", layer)]


def rewrite(source, target, dropped, repeated):
    sections = 0
    section = None
    declared = 0
    held = 0
    nets = 0
    lines = []
    pending = []
    for line in source:
        if section is None:
            if line.lstrip().startswith(("NETS", "SPECIALNETS")):
                header = [word[2] for word in words(line, 0)]
                if len(header) == 3 and header[0] in ("NETS", "SPECIALNETS") and header[2] == ";":
                    if not header[1].isdigit():
                        raise Malformed(f"{header[0]} declares {header[1]} statements")
                    section = header[0]
                    declared = int(header[1])
                    held = 0
                    sections += section == "NETS"
            target.write(line)
            continue

        found = words(line, len(lines))
        if lines and [word[2] for word in found[:2]] == ["END", section]:
            raise Malformed(f"{section} ends inside a statement, {len(lines)} lines without ;")
        if not lines and found and found[0][2] == "END":
            if len(found) < 2 or found[1][2] != section:
                raise Malformed(f"{section} ends with {line.strip()}")
            if held != declared:
                raise Malformed(f"{section} declares {declared} statements and holds {held}")
            section = None
            target.write(line)
            continue
        lines.append(line)
        pending += found
        if pending and found and found[-1][2] == ";":
            output, count, touched = clean(lines, pending, dropped, repeated)
            target.writelines(output)
            held += count
            nets += touched
            lines = []
            pending = []

    if section is not None:
        raise Malformed(f"{section} has no END")
    if not sections:
        raise Malformed("no NETS section")
    return nets


if len(sys.argv) != 2:
    print(f"FAIL def_patches: expected one DEF file, got {sys.argv[1:]}")
    sys.exit(1)
path = sys.argv[1]
name = os.path.basename(path)
directory = os.path.dirname(os.path.abspath(path))

# latin-1 and newline="" carry every byte through unchanged
dropped = Counter()
repeated = Counter()
temporary = None
try:
    with open(path, encoding="latin-1", newline="") as source:
        with tempfile.NamedTemporaryFile("w", encoding="latin-1", newline="", dir=directory,
                                         prefix=f".{name}.", suffix=".tmp", delete=False) as target:
            temporary = target.name
            nets = rewrite(source, target, dropped, repeated)
            target.flush()
            os.fsync(target.fileno())

    # other repeats are reported for gds.py to judge
    for (shape, layer), times in sorted(repeated.items(), key=natural):
        print(f"def_patches: {name}: {amount(times, shape)} kept on {layer}")

    if dropped:
        os.chmod(temporary, os.stat(path).st_mode & 0o7777)
        os.replace(temporary, path)
        temporary = None
        for (shape, layer), times in sorted(dropped.items(), key=natural):
            print(f"def_patches: {name}: {amount(times, shape)} dropped on {layer}")
        nets = f"{nets} net" if nets == 1 else f"{nets} nets"
        print(f"def_patches: {name}: {amount(sum(dropped.values()), 'patch')} dropped in {nets}")
    else:
        print(f"def_patches: {name}: no repeated patch")
except (OSError, UnicodeError, Malformed) as error:
    print(f"FAIL def_patches: {name}: {error}")
    sys.exit(1)
finally:
    if temporary is not None and os.path.exists(temporary):
        os.remove(temporary)
