dc7318bffb1aaa0bac8d618151fa1aa2233aefc6bb2501b263a3bf555b896a5f  grebe/final/grebe.def
3e966cc58602cb81ef4b88d6b4c3dab279db86b44f605417ff1dd32f0ec9b540  grebe/final/grebe.gds
69fde6a95565f9c637d3efef0a4fc8c5bbe77f08e3f0d5a5ce240b6e32d69689  grebe_stack6/final/grebe.def
c1bb89c6d7366cfd1119729bf30cb8c802dae295156a4f3581a42416154226c5  grebe_stack6/final/grebe.gds
