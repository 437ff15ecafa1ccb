# ============================================================================
# planted_tree.py : copy of the tree with one planted change
# ============================================================================

import shutil
import subprocess


def copy_tree(root, target):
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=root, check=True,
                           capture_output=True, text=True).stdout.split("\n")
    for name in files:
        if name and not name.startswith("build") and (root / name).is_file():
            (target / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(root / name, target / name)


def planted_tree(root, work, path, text, replacement):
    """Copies the tree afresh to work/tree and replaces text in path. Returns the copy and
    None, or None and the reason when text is not found exactly once."""
    shutil.rmtree(work, ignore_errors=True)
    tree = work / "tree"
    tree.mkdir(parents=True)
    copy_tree(root, tree)

    source = tree / path
    content = source.read_text()
    if content.count(text) != 1:
        return None, f"'{text}' found {content.count(text)} times in {path}"
    source.write_text(content.replace(text, replacement))
    return tree, None
