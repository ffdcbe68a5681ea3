"""HTTP-like bodies (HTML, JSON, JavaScript) with planted rule matches."""

WORDS = """
account address after again amount answer archive article author available
balance basket before below billing board border bottom branch browse budget
button cache calendar camera canvas caption cart catalog center change
channel checkout choice circle client column comment company compare config
contact content context control country coupon course credit current custom
customer daily dashboard default delivery design detail device display
district domain download draft editor element email engine entry event
export feature field filter finance folder footer format forum frame friend
gallery garden general global group guide header health height history
holiday hotel image import index input inside invoice island item journal
kitchen label language layout leader legal level library license limit
listing local location manager market media member menu message method
mobile module monthly museum network notice number object office offset
option order origin output owner package panel parent partner payment people
period photo picture planet player policy portal position preview price
primary private product profile project public quality quarter question
random rating reader record region release remote report request resource
result return review river route safety sample schedule school screen
search season second section secure select server service session setting
shadow shipping signal silver single source space speaker special sport
status station storage store street studio style subject summary supply
support survey system table target teacher theme ticket title today topic
total tower track traffic travel trend update upload useful value vendor
version video village visitor volume weather website weekly widget window
winter worker yellow
""".split()

TAGS = ["div", "section", "article", "span", "li", "td", "p"]
CLASSES = ["card", "row", "col-md-4", "nav-item", "btn btn-primary", "panel", "grid",
           "list-group", "media", "badge", "footer-links", "price-tag"]
PATHS = ["static", "assets", "products", "news", "catalog", "help", "account", "blog"]
JS_NAMES = ["render", "update", "handle", "fetch", "init", "toggle", "format", "compute",
            "parse", "build", "refresh", "sort", "filter", "apply"]
JS_VARS = ["item", "node", "count", "result", "index", "value", "total", "list", "row",
           "state", "options", "data", "key", "width", "offset"]


class BodyWriter:
    """Builds bodies of one kind from a seeded random.Random."""

    def __init__(self, rng):
        self.rng = rng

    def words(self, low, high):
        return " ".join(self.rng.choice(WORDS) for _ in range(self.rng.randint(low, high)))

    def sentence(self):
        text = self.words(6, 16)
        return text[0].upper() + text[1:] + "."

    def slug(self):
        return "-".join(self.rng.choice(WORDS) for _ in range(self.rng.randint(1, 3)))

    def number(self):
        return str(self.rng.randint(1, 99999))

    # HTML
    def html(self, size):
        rng = self.rng
        parts = ['<!DOCTYPE html>\n<html lang="en">\n<head>\n<meta charset="utf-8">\n',
                 "<title>%s</title>\n" % self.words(2, 5).title(),
                 '<link rel="stylesheet" href="/static/css/%s.css">\n' % self.slug(),
                 '</head>\n<body class="%s">\n' % rng.choice(CLASSES)]
        length = sum(map(len, parts))
        while length < size:
            choice = rng.random()
            if choice < 0.45:
                tag = rng.choice(TAGS[:3])
                block = ('<%s class="%s" id="%s-%s">\n  <h2>%s</h2>\n  <p>%s %s</p>\n'
                         '  <a href="/%s/%s.html">%s</a>\n</%s>\n') % (
                    tag, rng.choice(CLASSES), rng.choice(WORDS), self.number(),
                    self.words(2, 6).title(), self.sentence(), self.sentence(),
                    rng.choice(PATHS), self.slug(), self.words(1, 4), tag)
            elif choice < 0.75:
                rows = "".join("<tr><td>%s</td><td>%s</td><td>%d.%02d</td></tr>\n" % (
                    self.number(), self.words(1, 3), rng.randint(1, 999), rng.randint(0, 99))
                    for _ in range(rng.randint(2, 8)))
                block = '<table class="%s">\n%s</table>\n' % (rng.choice(CLASSES), rows)
            else:
                items = "".join('  <li><a href="/%s/%s">%s</a></li>\n' % (
                    rng.choice(PATHS), self.slug(), self.words(1, 3)) for _ in range(rng.randint(3, 9)))
                block = '<ul class="%s">\n%s</ul>\n' % (rng.choice(CLASSES), items)
            parts.append(block)
            length += len(block)
        parts.append("</body>\n</html>\n")
        return "".join(parts)

    # JSON
    def json(self, size):
        rng = self.rng
        parts = ['{"status":"ok","page":%d,"per_page":%d,"items":[' % (rng.randint(1, 40), rng.randint(10, 50))]
        length = len(parts[0])
        first = True
        while length < size:
            tags = ",".join('"%s"' % rng.choice(WORDS) for _ in range(rng.randint(0, 4)))
            item = ('%s{"id":%s,"name":"%s","category":"%s","price":%d.%02d,"stock":%d,'
                    '"active":%s,"tags":[%s],"description":"%s","updated":%d}') % (
                "" if first else ",\n", self.number(), self.words(1, 4), rng.choice(WORDS),
                rng.randint(1, 999), rng.randint(0, 99), rng.randint(0, 500),
                rng.choice(["true", "false"]), tags, self.sentence(), rng.randint(1600000000, 1800000000))
            first = False
            parts.append(item)
            length += len(item)
        parts.append('],"total":%d}\n' % rng.randint(100, 100000))
        return "".join(parts)

    # JavaScript
    def javascript(self, size):
        rng = self.rng
        parts = ['"use strict";\n']
        length = len(parts[0])
        while length < size:
            name = rng.choice(JS_NAMES) + rng.choice(WORDS).title()
            first, second = rng.sample(JS_VARS, 2)
            body = []
            for _ in range(rng.randint(2, 7)):
                kind = rng.random()
                if kind < 0.3:
                    body.append("  var %s = %s.%s || %d;" % (rng.choice(JS_VARS), first,
                                                             rng.choice(WORDS), rng.randint(0, 100)))
                elif kind < 0.55:
                    body.append("  for (var i = 0; i < %s.length; i++) {\n    %s += %s[i].%s;\n  }" % (
                        first, second, first, rng.choice(WORDS)))
                elif kind < 0.8:
                    body.append('  if (%s.%s === "%s") {\n    return %s;\n  }' % (
                        first, rng.choice(WORDS), rng.choice(WORDS), second))
                else:
                    body.append("  // %s" % self.words(3, 8))
            block = "function %s(%s, %s) {\n%s\n  return %s;\n}\n\n" % (
                name, first, second, "\n".join(body), first)
            parts.append(block)
            length += len(block)
        return "".join(parts)

    def body(self, kind, size):
        text = {"html": self.html, "json": self.json, "js": self.javascript}[kind](size)
        return text.encode()[:size]


def pattern_sample(rng, positions):
    """A string that the pattern (a list of byte sets) matches, with mixed case."""
    out = bytearray()
    for members in positions:
        members = sorted(members)
        letters = [byte for byte in members if 0x61 <= byte <= 0x7A]
        if letters and len(members) == 2:
            out.append(letters[0] if rng.random() < 0.7 else letters[0] - 0x20)
        elif b" "[0] in members:
            out.append(rng.choice(b"   +\t"))
        else:
            out.append(rng.choice(members))
    return bytes(out)


def plant(rng, body, samples, per_kib):
    """Insert about per_kib samples for each KiB of body at random places."""
    count = max(1, round(len(body) * per_kib / 1024))
    places = sorted(rng.randrange(len(body) + 1) for _ in range(count))
    out = bytearray()
    last = 0
    for place in places:
        out += body[last:place]
        out += rng.choice(samples)
        last = place
    out += body[last:]
    return bytes(out)
