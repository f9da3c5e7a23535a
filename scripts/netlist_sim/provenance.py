import hashlib
import os
import shlex
import subprocess
from pathlib import Path

from simulation import SimulationError

ROOT = Path(__file__).resolve().parents[2]
SEARCHED_COMMITS = 500
STAMPER = "scripts/content_stamp.py"


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True)
    if result.returncode != 0:
        raise SimulationError(f"git {' '.join(arguments)} failed: {result.stderr.decode().strip()}")
    return result.stdout


# the variant whose level a build folder holds, such as sqm24 for build/sqm24_top
def variant_of(target):
    level = Path(target).parent.name
    for suffix in ("_top", "_partition"):
        if level.endswith(suffix):
            return level[:-len(suffix)]
    raise SimulationError(f"{target} is not in a level's build folder, so its variant is unknown")


# every content stamp that make checks on the way to the target, as make's dry run of its variant lists them
def stamps(target, build):
    environment = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-n", "--no-print-directory", "-C", str(ROOT), f"BUILD={build}",
                             f"VARIANT={variant_of(target)}", str(target)],
                            capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise SimulationError(f"make -n {target} failed: {result.stderr.strip()[-400:]}")
    found = []
    for line in result.stdout.replace("\\\n", " ").splitlines():
        if STAMPER not in line:
            continue
        words = shlex.split(line)
        rest = words[words.index(STAMPER) + 1:]
        stamp = ROOT / rest[0]
        if not stamp.is_file():
            raise SimulationError(f"{rest[0]} does not exist, so {target} was not built by the flow")
        files, settings = (rest[1:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest[1:], [])
        found.append((rest[0], stamp.read_text().strip(), files, settings))
    if not found:
        raise SimulationError(f"make -n {target} lists no content stamp")
    return found


class Sources:
    def __init__(self):
        self.tracked = set(git("ls-files").decode().splitlines())
        self.blobs = {}
        self.disk = {}

    def tree(self, commit):
        tree = {}
        for line in git("ls-tree", "-r", commit).decode().splitlines():
            meta, path = line.split("\t", 1)
            tree[path] = meta.split()[2]
        return tree

    def digest(self, name, tree):
        if name in self.tracked:
            blob = tree.get(name)
            if blob is None:
                return None
            if blob not in self.blobs:
                self.blobs[blob] = hashlib.sha256(git("cat-file", "blob", blob)).digest()
            return self.blobs[blob]
        if name not in self.disk:
            path = ROOT / name if not Path(name).is_absolute() else Path(name)
            if not path.is_file():
                raise SimulationError(f"{name}, an input of the flow, does not exist")
            self.disk[name] = hashlib.sha256(path.read_bytes()).digest()
        return self.disk[name]

    # the same digest as the flow's content stamp, with tracked files as the commit holds them
    def matches(self, stamp, commit_tree):
        _, recorded, files, settings = stamp
        total = hashlib.sha256()
        for name in files:
            digest = self.digest(name, commit_tree)
            if digest is None:
                return False
            total.update(name.encode())
            total.update(digest)
        for setting in settings:
            total.update(b"\0" + setting.encode())
        return total.hexdigest() == recorded


# the commit whose sources reproduce every stamp of the target: the oldest of the newest unbroken run of such
# commits, because the inputs are the same through that run
def built_from(target, build="build"):
    found = stamps(target, build)
    sources = Sources()
    commits = git("rev-list", f"--max-count={SEARCHED_COMMITS}", "HEAD").decode().split()
    run = []
    for commit in commits:
        tree = sources.tree(commit)
        if all(sources.matches(stamp, tree) for stamp in found):
            run.append(commit)
        elif run:
            break
    if not run:
        head = sources.tree(commits[0])
        differing = [stamp[0] for stamp in found if not sources.matches(stamp, head)]
        raise SimulationError(f"no commit of the last {len(commits)} reproduces the {len(found)} content stamps "
                              f"of {target}, so its inputs in the build folder stand for no commit; against HEAD "
                              f"{commits[0][:7]} these differ: {', '.join(differing)}")
    span = "HEAD" if run[0] == commits[0] else f"{run[0][:7]}, not HEAD {commits[0][:7]}"
    return f"commit {run[-1][:7]} ({len(found)} stamps, same sources through {span})"


# a stage's DEF is written with its database, which is what make builds
def describe_build(name):
    path = Path(name)
    if not path.is_file():
        raise SimulationError(f"{name} does not exist")
    target = path.with_suffix(".odb") if path.suffix == ".def" and path.stem != "final" else path
    digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
    return f"{name} (sha256 {digest}) from {built_from(target, str(path.parent.parent))}"


# every layout or netlist named with its commit; one that no commit accounts for fails the run
def name_builds(builds):
    problems = []
    for label, name in builds:
        if not name:
            continue
        try:
            print(f"{label}: {describe_build(name)}")
        except SimulationError as error:
            print(f"{label}: {name}, source unknown")
            problems.append(f"{label}: {error}")
    return problems


def describe_work_tree(files):
    head = git("rev-parse", "--short=7", "HEAD").decode().strip()
    names = [str(Path(name).resolve().relative_to(ROOT)) for name in files]
    changed = git("status", "--porcelain", "--", *names).decode().splitlines()
    if not changed:
        return f"the work tree at commit {head}, unchanged"
    return f"the work tree at commit {head}, with {len(changed)} files changed: " + \
        ", ".join(line[3:] for line in changed)
