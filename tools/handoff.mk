# Versions of the team's tools for the hand-off manifest, asked when it is
# written; a tool that does not answer fails the manifest
TOOL_VERSION_QUERY = \
  version=$$(gatesyn --version) && echo "synthesis: $$version" && \
  version=$$(laypnr --version) && echo "layout, views, hand-off constraints, flat timing, clock report: $$version" && \
  version=$$(poppy --version) && echo "simulation: $$version" && \
  version=$$(eqcheck --version) && echo "equivalence: $$version"
