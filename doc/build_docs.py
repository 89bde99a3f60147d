import argparse
import sys
from pathlib import Path

from docutils import nodes
from docutils.core import publish_file
from docutils.parsers.rst import Directive, directives
from docutils.utils import SystemMessage


def chapter_title(path):
    for line in path.read_text().splitlines():
        if line.strip():
            return line.strip()
    return path.stem


class TocTree(Directive):
    # plain docutils has no toctree, so it is drawn as a list of links
    has_content = True
    option_spec = {"maxdepth": directives.nonnegative_int, "caption": directives.unchanged}

    def run(self):
        folder = Path(self.state.document.current_source).parent
        chapters = nodes.bullet_list()
        for name in (line.strip() for line in self.content):
            if not name:
                continue
            source = folder / f"{name}.rst"
            if not source.exists():
                message = f"toctree names a missing chapter: {name}"
                return [self.state.document.reporter.error(message, line=self.lineno)]
            link = nodes.reference("", chapter_title(source), refuri=f"{name}.html")
            chapters += nodes.list_item("", nodes.paragraph("", "", link))
        return [chapters]


directives.register_directive("toctree", TocTree)

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("sources", nargs="+")
arguments = parser.parse_args()

output = Path(arguments.out)
output.mkdir(parents=True, exist_ok=True)

# stop at the first warning, so that a broken table or reference fails the build
settings = {
    "halt_level": 2,
    "report_level": 2,
    "math_output": "MathJax /usr/share/javascript/mathjax/MathJax.js",
    "embed_stylesheet": True,
}

failed = 0
for source in arguments.sources:
    target = output / (Path(source).stem + ".html")
    try:
        publish_file(source_path=source, destination_path=str(target),
                     writer_name="html5", settings_overrides=settings)
    except SystemMessage:
        failed += 1

print(f"{len(arguments.sources) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
