# HAND-OFF COPIES
# $(call plain_view,FROM,TO) copies a LEF or Liberty view without the
# router's first line, which names the tool and its version. The hand-off and
# its copies in the repository name no tool, and tools/README.rst gives the
# version.
define plain_view
	sed -e '1{/^\(# \|\/\* \)generated-by: /d}' $(1) > $(2)
endef
