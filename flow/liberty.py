import gzip
import re

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|\\\n|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("/*") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        words = list(tokens(handle.read()))
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            # the semicolon is often left out before a brace or the next attribute
            end = position + 2
            while end < len(words) and words[end] not in (";", "}") and \
                    not (end > position + 2 and end + 1 < len(words) and words[end + 1] in (":", "(")):
                end += 1
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1 if end < len(words) and words[end] == ";" else end
        elif following == "(":
            end = words.index(")", position)
            arguments = [item.strip('"') for item in words[position + 2:end] if item != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = Group(word, arguments[0] if arguments else "")
                group.attributes["_arguments"] = arguments
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
        else:
            position += 1
    return root


def cell(library_path, name=None):
    library = parse(library_path).find("library")[0]
    cells = library.find("cell")
    if name is not None:
        cells = [group for group in cells if group.name == name]
    return library, cells[0]


def pins(cell_group):
    for group in cell_group.groups:
        if group.kind == "pin":
            yield group.name, group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                yield pin.name, pin


def values(table):
    rows = table.attributes["values"][0]
    return [[float(item) for item in row.split(",")] for row in rows]


def index(table, number, template=None):
    key = "index_%d" % number
    if key in table.attributes:
        return [float(item) for item in table.attributes[key][0][0].split(",")]
    return [float(item) for item in template.attributes[key][0][0].split(",")]


def matches(name, pattern):
    # SDC patterns: * and ? only, brackets are bus bits
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None
