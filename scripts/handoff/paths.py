import argparse
import os
import re
import sys

# Yosys names a generated wire after its source location, which starts
# right after a "$" and ends at ":LINE" (for example
# "booth_row$func$/work/x/rtl/channel/bdd_cmul.v:110$14614.$result[18]").
SOURCE = re.compile(r"(?<=\$)(/[^\s$:]+):\d")

# RULE
# A name holds an absolute path when, with the SPEF escapes removed, it
# contains one of
#   - the checkout's absolute path or the hand-off folder's, followed by "/";
#   - a "/" at the start of a name or right after a "$" or a quote, followed
#     by a file name character (so "//", "/*" and the SPEF divider pass);
#   - one of the usual top folders of a build machine below, anywhere.
# Every line of the file is searched, header and comments included.
MACHINE_FOLDERS = ("work", "var", "home", "tmp", "opt", "usr", "root", "mnt", "srv", "scratch")
LEADING_SLASH = r"(?:^|(?<=[\s$\\\"]))/[A-Za-z0-9_.~-]"
FOLDER = r"/(?:" + "|".join(MACHINE_FOLDERS) + r")/"


def spef_escape(text):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", text)


def spef_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def is_spef(path):
    return path.endswith(".spef")


# RENAME
# Each source path loses the folder above the checkout, so that
# "$/work/x/rtl/channel/bdd_cmul.v:110" becomes "$rtl/channel/bdd_cmul.v:110"
# in the netlist and the same name, escaped, in the SPEF.
def checkout_prefix(path, root):
    parts = path.strip("/").split("/")
    for start in range(len(parts)):
        relative = "/".join(parts[start:])
        if os.path.isfile(os.path.join(root, relative)):
            return path[: len(path) - len(relative)]
    return None


def declared(path, text):
    if is_spef(path):
        return re.findall(r"^\*\d+ (\S+)$", text, re.M)
    return re.findall(r"^\s*wire (?:\[\d+:\d+\] )?(\S+)\s*;", text, re.M)


def relative(source, target, root):
    text = open(source).read()
    original = text
    plain = spef_unescape(text) if is_spef(source) else text
    prefixes = set()
    for path in sorted(set(SOURCE.findall(plain))):
        prefix = checkout_prefix(path, root)
        if prefix is None:
            print(f"{source}: source path {path} is no file of the checkout {root}", file=sys.stderr)
            return 1
        prefixes.add(prefix)

    for prefix in sorted(prefixes, key=len, reverse=True):
        if is_spef(source):
            old, new = "\\$" + spef_escape(prefix), "\\$"
        else:
            old, new = "$" + prefix, "$"
        count = text.count(old)
        if count == 0:
            print(f"{source}: {old} not found", file=sys.stderr)
            return 1
        text = text.replace(old, new)
        print(f"{target}: {prefix} taken out of {count} names")

    # A renamed name must not meet one that was there already.
    before = len(set(declared(source, original)))
    after = len(set(declared(source, text)))
    if after != before:
        print(f"{source}: renaming merges {before - after} names", file=sys.stderr)
        return 1

    with open(target + ".new", "w") as file:
        file.write(text)
    os.replace(target + ".new", target)
    return 0


# CHECK
def check(files, folders):
    patterns = [re.escape(folder.rstrip("/") + "/") for folder in folders if folder.strip("/")]
    rule = re.compile("|".join(patterns + [LEADING_SLASH, FOLDER]), re.M)
    failed = 0
    for path in files:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            failed += 1
            continue
        if not text:
            print(f"FAIL {path} is empty")
            failed += 1
            continue
        plain = spef_unescape(text) if is_spef(path) else text
        hits = []
        for match in rule.finditer(plain):
            line = plain.count("\n", 0, match.start()) + 1
            start = plain.rfind("\n", 0, match.start()) + 1
            end = plain.find("\n", match.start())
            hits.append(f"line {line}: {plain[start:end if end >= 0 else None].strip()[:160]}")
            if len(hits) == 3:
                break
        if hits:
            total = len(rule.findall(plain))
            print(f"FAIL {path}: absolute path in {total} places, first at {hits[0]}")
            for hit in hits[1:]:
                print(f"  {hit}")
            failed += 1
        else:
            print(f"PASS {path}: no absolute path in a name")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rename = commands.add_parser("relative", help="copy a netlist or SPEF with source paths made relative")
    rename.add_argument("source")
    rename.add_argument("target")
    rename.add_argument("--root", default=".", help="the checkout that holds the source files")
    search = commands.add_parser("check", help="fail on a file that names an absolute path")
    search.add_argument("files", nargs="+")
    search.add_argument("--folder", action="append", default=[], help="an absolute folder that no name may hold")
    options = parser.parse_args()
    if options.command == "relative":
        return relative(options.source, options.target, options.root)
    return check(options.files, options.folder)


if __name__ == "__main__":
    sys.exit(main())
