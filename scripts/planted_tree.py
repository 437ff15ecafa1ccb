# ============================================================================
# planted_tree.py : copy of the tree with one planted change
# ============================================================================

import shutil

from plant_bugs import copy_tree, listed_files


def planted_tree(root, work, path, text, replacement):
    """Copies the tree afresh to work/tree and replaces text in path. Returns the copy and
    None, or None and the reason when text is not found exactly once."""
    shutil.rmtree(work, ignore_errors=True)
    tree = work / "tree"
    copy_tree(root, listed_files(root), tree)

    source = tree / path
    content = source.read_text()
    if content.count(text) != 1:
        return None, f"'{text}' found {content.count(text)} times in {path}"
    source.write_text(content.replace(text, replacement))
    return tree, None
