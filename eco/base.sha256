899345b96bd0f8a0b8287e65ba8f8b830826d3e54a9c433025ca6c6a9a6910e2  build/top/synth/mps_top.v
